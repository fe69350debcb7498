source [file join [file dirname [info script]] setup.tcl]
open_database $build/10_grt.odb
set ::clock_tree_built 1
read_constraints constraints/tjb_func.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "10_grt.odb holds no global routes"
}

# DETAILED ROUTING
# Signals on M2 to M7 as in global routing; M8 and M9 carry only the power mesh
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $build/reports/11_drt_drc.rpt -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# ASAP7's technology LEF states no antenna rules; each repair that adds a diode is
# followed by another detailed route
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route \
        -output_drc $build/reports/11_drt_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $build/reports/11_drt_antennas.log

if {![design_is_routed]} {
    error "the design has unrouted nets"
}
set markers [detailed_route_num_drvs]
puts "detailed route: $markers violations after the last iteration"
global_connect
write_db $build/11_drt.odb
report_design_area
report_wire_length -net * -detailed_route -summary
