source [file join [file dirname [info script]] setup.tcl]
open_database $build/5_slice.odb
read_constraints constraints/tjb_func.sdc
source $::env(SET_RC_TCL)
check_macros
check_supplies
check_constrained

# GLOBAL PLACEMENT
# The lane, port and macro registers stay fixed on their sites, so the logic gathers
# around them. The target density is 10 points above the cells' share of the rows.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [[$row getBBox] dx] * double([[$row getBBox] dy])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
}
set density [expr {min(0.85, $cell_area / $row_area + 0.10)}]
puts [format "cells fill %.3f of the rows, target density %.3f" [expr {$cell_area / $row_area}] $density]
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build/6_gpl.odb
