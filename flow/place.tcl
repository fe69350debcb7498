source [file join [file dirname [info script]] setup.tcl]
open_database $build/7_scan_stitch.odb
read_constraints constraints/tjb_func.sdc
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# RELEASE THE SLICES
# The lane, port and macro registers leave their fixed sites here, so that repair can
# size and nudge them
set released 0
foreach file {slice_sites.tsv pin_sites.tsv} {
    set table [open $build/$file]
    gets $table
    while {[gets $table line] >= 0} {
        set name [lindex [split $line \t] 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "fixed register $name is gone"
        }
        $inst setPlacementStatus PLACED
        incr released
    }
    close $table
}
puts "released $released lane, port and macro registers"

# PORT BUFFERS AND ELECTRICAL REPAIR
# Ties are split first. Buffers that repair_design puts on a tie net are not seen as
# constant again in this session, and their loads then count as unconstrained.
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# buffer_ports and repair_design pass over nets that case analysis holds, which would
# leave scan_en as one net to every flop. The case is lifted while the nets are
# buffered, and a fanout limit of the flow's own makes repair_design build trees
# rather than chains on scan_en and other wide nets.
unset_case_analysis [get_ports scan_en]
set_max_fanout 24 [current_design]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose

# TIMING REPAIR
# Both corners are loaded, so setup is repaired where it binds (slow) without
# breaking the fast corner. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
# Sizing leaves a few slews just over the limit, scan_en's among them, which a second
# pass mends with the case lifted again
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose
check_supplies
check_macros
check_constrained

write_db $build/8_place.odb

# REPORTS
estimate_parasitics -placement
report_design_area
report_cell_usage
foreach corner {slow fast} {
    puts [format "%s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min]]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
