source [file join [file dirname [info script]] setup.tcl]
open_database $build/11_drt.odb
set ::clock_tree_built 1
read_constraints constraints/tjb_func.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# EXTRACTION
# The routed wires are extracted with the platform's rules and read at both corners
define_process_corner -ext_model_index 0 X
proc extract {name} {
    global build
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/$name.spef
    read_spef -corner slow $build/$name.spef
    read_spef -corner fast $build/$name.spef
}
proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
}
extract 12_eco_before
report_slack "routed, before the ECO"

# REPAIR ON THE ROUTED DATABASE
# Only new and resized cells may move: the others are locked around legalization.
# Each net whose pins changed or moved loses its wires and is routed again.
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}
set before [cell_state]
set slow_setup [sta::worst_slack -scene slow -max]
set fast_hold [sta::worst_slack -scene fast -min]
set slow_hold [sta::worst_slack -scene slow -min]
# The repair round is switched off. In run 11 its detailed route, after 93 nets had
# lost their wires, reported 1.29 million markers at 30% of its first pass and was
# stopped. Until that is understood the stage only measures the routed database.
set repair_round 0
set repaired 0
if {$repair_round && ($slow_setup < 0 || $fast_hold < 0 || $slow_hold < 0)} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 3 -repair_tns 100
    repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 5
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set after [cell_state]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set changed [$net getName] $net
                }
            }
        }
    }
    # Nets that lost a removed cell's pin
    dict for {name state} $before {
        if {[$block findInst $name] eq "NULL"} {
            puts "removed $name"
        }
    }
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [dict size $changed] nets to route again"
    global_route -end_incremental
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route \
        -output_drc $build/reports/12_eco_drc.rpt -verbose 1
    global_connect
    if {![design_is_routed]} {
        error "the ECO left unrouted nets"
    }
    check_placement -verbose
    check_supplies
    write_db $build/12_eco.odb
    set repaired 1
    extract 12_eco_after
    report_slack "routed, after the ECO"
} elseif {$slow_setup < 0 || $fast_hold < 0 || $slow_hold < 0} {
    puts [format "ECO: misses left unrepaired, the repair round is off: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
        $slow_setup $slow_hold $fast_hold]
} else {
    puts "ECO: no setup or hold miss on the routed database; nothing changed"
}
# Extraction drops the router's patches from the database in this session, so an
# unchanged database is copied rather than written again
if {!$repaired} {
    file copy -force $build/11_drt.odb $build/12_eco.odb
}
report_design_area
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
