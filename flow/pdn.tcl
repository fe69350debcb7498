source [file join [file dirname [info script]] setup.tcl]
open_database $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and an M8 and M9 mesh whose M9 straps
# are the block's supply pins. M7 is left to signals, so the mesh comes down to
# the M5 straps through stacked vias where M5 crosses M8 (M6 and M8 run parallel).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break cut spacing above M5: V6 needs 78 nm and V8 114 nm of pitch
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros bring VDD and VSS out as M4 stripes, which the M5 straps cross
define_pdn_grid -name macros -macro -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
    -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $build/3_pdn.odb
