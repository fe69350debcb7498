source [file join [file dirname [info script]] setup.tcl]
open_database $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7, and an M8 and M9 mesh whose M9 straps are
# the block's supply pins. The mesh reaches the M5 straps through M7 straps: stacked
# vias from M5 to M8 left an M6 landing 1.5 um tall, over the kit's 640 nm width limit,
# at every crossing (run 11). The mesh pitch of 10.8 um and the 544 nm M7 straps hold
# the static drop at the memories to about half the 3% limit (run 12).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break cut spacing above M5: V6 needs 78 nm and V8 114 nm of pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros bring VDD and VSS out as M4 stripes across their width. Each memory draws
# 5 to 8 mW in the power analysis, so M5 straps every 1.08 um cross all of its stripes
# and join the core's M6 straps above them.
define_pdn_grid -name macros -macro -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
    -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $build/3_pdn.odb
