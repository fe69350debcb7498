source $::env(TJB_VARS)
source [file join [file dirname [info script]] checks.tcl]
set build $::env(TJB_BUILD)
set views $build/views
set corner $::env(TJB_CORNER)

# LIBRARIES
# One corner a session: with several loaded, write_timing_model gives the fast view
# the slow corner's clock-to-output. The macros have one typical view at every corner.
switch $corner {
    ss { set libraries $::env(SLOW_LIB_FILES) }
    tt { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    ff { set libraries $::env(FAST_LIB_FILES) }
    default { error "TJB_CORNER must be ss, tt or ff, not '$corner'" }
}
define_corners $corner
foreach file $libraries {
    read_liberty -corner $corner $file
}
read_db $build/final/tjb.odb

# PARASITICS
# The platform has one extraction model, so the three SPEF files hold the same values
file mkdir $views
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/tjb_$corner.spef
read_spef -corner $corner $views/tjb_$corner.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model counts the clock port's driving cell into every arc, so the
# views are made from a copy of the functional SDC without set_driving_cell
set sdc_copy $views/constraints
file mkdir $sdc_copy
set source [open constraints/tjb_common.sdc]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
    error "constraints/tjb_common.sdc has no set_driving_cell line to leave out"
}
set output [open $sdc_copy/tjb_common_$corner.sdc w]
puts -nonewline $output [join $kept "\n"]
close $output

set source [open constraints/tjb_func.sdc]
set text [read $source]
close $source
if {[regsub {source constraints/tjb_common\.sdc} $text "source $sdc_copy/tjb_common_$corner.sdc" text] != 1} {
    error "constraints/tjb_func.sdc does not source constraints/tjb_common.sdc once"
}
set output [open $sdc_copy/tjb_func_$corner.sdc w]
puts -nonewline $output $text
close $output

set ::clock_tree_built 1
read_constraints $sdc_copy/tjb_func_$corner.sdc
set_propagated_clock [all_clocks]

# SLACK WITHOUT PORT DRIVERS
# Kept for the last session, which reads the hand-off SDC back
set slack [dict create \
    setup_wns [sta::worst_slack -scene $corner -max] setup_tns [sta::total_negative_slack -scene $corner -max] \
    hold_wns [sta::worst_slack -scene $corner -min] hold_tns [sta::total_negative_slack -scene $corner -min]]
puts [format "views, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner {*}[dict values $slack]]
file mkdir $build/reports
set output [open $build/reports/views_$corner.txt w]
puts $output $slack
close $output
report_checks -path_delay min -scenes $corner -group_path_count 5 -format end

# HAND-OFF CONSTRAINTS
# Written at the slow corner, where the reference register of the port budgets is chosen
if {$corner eq "ss"} {
    write_sdc -no_timestamp $views/tjb.sdc
}

# TIMING VIEW
write_timing_model -scene $corner -library_name tjb_$corner -cell_name tjb $views/tjb_$corner.lib
