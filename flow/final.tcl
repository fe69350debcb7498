source [file join [file dirname [info script]] setup.tcl]
open_database $build/12_eco.odb
set ::clock_tree_built 1
read_constraints constraints/tjb_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILL
# Filler cells only: decap cells added after routing can break spacing to the wires
set fillers {}
foreach cell $::env(FILL_CELLS) {
    if {[string match {FILLER*} $cell]} {
        lappend fillers $cell
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
check_macros
if {![design_is_routed]} {
    error "the final database has unrouted nets"
}

# FINAL DATABASE, NETLIST AND DEF
# The DEF is written beside the results, where the GDS merge looks for it
file mkdir $build/final
write_db $build/final/tjb.odb
write_verilog $build/final/tjb.v
write_def $build/results/6_final.def
report_design_area
