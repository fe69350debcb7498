source [file join [file dirname [info script]] setup.tcl]
open_database $build/9_cts.odb
set ::clock_tree_built 1
read_constraints constraints/tjb_func.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# ROUTING LAYERS
# Signals on M2 to M7 (M1 holds the cells' pins), the clock trees on M4 to M7, and M8
# and M9 for the power mesh alone. A quarter of each layer's tracks is held back for
# detailed routing, as the platform's own setting does.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTING
# The router stops with an error on any overflow. The congestion report is written
# first and the database saved, so the overflow can be read.
file mkdir $build/reports
pin_access
if {[catch {global_route -congestion_iterations 100 -verbose \
        -congestion_report_file $build/reports/10_grt_congestion.rpt} message]} {
    write_db $build/10_grt_failed.odb
    error "global routing overflows: $message; see $build/reports/10_grt_congestion.rpt"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "global route, %s corner before repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
unset_case_analysis [get_ports scan_en]
set_max_fanout 24 [current_design]
# The slews that the global routes give rose by up to 66 ps on the routed wires (run
# 11), so the limit is kept with a fifth to spare
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/10_grt_congestion_design.rpt

# Setup lost about 30 ps from these global routes to the extracted detailed routes in
# run 11, so it is repaired here with that much margin
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_timing -hold -hold_margin 8 -setup_margin 0 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/10_grt_congestion_timing.rpt

# ANTENNAS
# ASAP7's technology LEF states no antenna rules, so this repairs nothing unless
# rules are added; it runs so that a kit with rules is covered
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $build/reports/10_grt_antennas.log

global_connect
check_supplies
check_macros
check_constrained

write_db $build/10_grt.odb

# REPORTS
estimate_parasitics -global_routing
report_design_area
foreach corner {slow fast} {
    puts [format "global route, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
report_clock_latency -clock clk
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
