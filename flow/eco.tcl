source [file join [file dirname [info script]] setup.tcl]
set script [file normalize [info script]]

# EXTRACTION
# extract_parasitics rewrites every wire in the database of its own session. The
# router's patches and most non-default rule references are lost, a later detailed
# route finds over a million markers, and a database written after it has no patches.
# The routed database is therefore extracted by this script in a second process, and
# only the SPEF is read here.
if {[info exists ::env(TJB_EXTRACT_ODB)]} {
    read_db $::env(TJB_EXTRACT_ODB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(TJB_EXTRACT_SPEF)
    exit
}

# ROUTING
# The edited database, whose signal wires are all destroyed and whose global routes
# stay as guides, is routed in a process of its own: the main session keeps its
# timing graph, and the router's peak (about 30 GB on eight threads) comes on its own.
if {[info exists ::env(TJB_ECO_ROUTE_ODB)]} {
    open_database $::env(TJB_ECO_ROUTE_ODB)
    set block [ord::get_db_block]
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route -output_drc $build/reports/12_eco_drc.rpt -drc_report_iter_step 5 \
        -droute_end_iter 20 -verbose 1
    set markers [detailed_route_num_drvs]
    puts "ECO detailed route: $markers violations after the last iteration"
    if {$markers > 0} {
        error "the ECO's detailed route left $markers violations (see $build/reports/12_eco_drc.rpt)"
    }
    if {![design_is_routed]} {
        error "the ECO left unrouted nets"
    }
    global_connect
    check_placement -verbose
    check_supplies
    write_db $::env(TJB_ECO_ROUTED_ODB)
    exit
}

open_database $build/11_drt.odb
set ::clock_tree_built 1
read_constraints constraints/tjb_func.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc read_parasitics {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
proc extract_apart {odb name} {
    global build script
    file mkdir $build/logs
    exec env TJB_EXTRACT_ODB=$odb TJB_EXTRACT_SPEF=$build/$name.spef \
        openroad -no_init -threads $::env(NUM_CORES) -exit $script \
        >& $build/logs/${name}_extract.log
    read_parasitics $build/$name.spef
}
proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
}
extract_apart $build/11_drt.odb 12_eco_before
report_slack "routed, before the ECO"

# REPAIR ON THE ROUTED DATABASE
# Only new and resized cells may move: the others are locked around legalization.
# Each net whose pins changed or moved loses its wires and is routed again.
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set slow_setup [sta::worst_slack -scene slow -max]
set fast_hold [sta::worst_slack -scene fast -min]
set slow_hold [sta::worst_slack -scene slow -min]
set slew_misses [sta::max_slew_violation_count]

# CLOCK-PIN SLEW
# The kit allows 60 ps at the registers' clock pins at TT. The slews at SS are never
# below those at TT, so a register whose clock pin reads more than 55 ps here is
# served by a buffer of its own beside it, with its neighbours on the same net. In
# run 12 four bus registers west of the embedding RAM read 89 ps at TT on a gated
# branch whose driver stood east of the RAM.
set clock_slew_limit 55.0
set slow_clock_pins {}
foreach pin [get_pins */CLK] {
    if {[get_property $pin slew_max_rise] > $clock_slew_limit || [get_property $pin slew_max_fall] > $clock_slew_limit} {
        dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
puts "ECO: [llength [concat {*}[dict values $slow_clock_pins]]] clock pins over $clock_slew_limit ps, on [dict size $slow_clock_pins] nets"
proc buffer_clock_pins {pins_by_net} {
    dict for {net_name pins} $pins_by_net {
        set points {}
        foreach pin $pins {
            lappend points [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
        }
        set loads {}
        set sum_x 0
        set sum_y 0
        foreach load [get_pins -of_objects [get_nets $net_name]] {
            if {[get_property $load direction] ne "input"} {
                continue
            }
            lassign [lrange [[sta::sta_to_db_pin $load] getAvgXY] 1 2] x y
            foreach point $points {
                lassign $point px py
                if {abs($x - $px) + abs($y - $py) <= 5000} {
                    lappend loads $load
                    incr sum_x $x
                    incr sum_y $y
                    break
                }
            }
        }
        set count [llength $loads]
        set location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $loads -location $location \
            -buffer_name clock_slew -net_name ${net_name}_slew
        puts "ECO: $count clock pins of $net_name on a BUFx8 at $location"
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match {*_slew*} [$net getName]]} {
            $net setSigType CLOCK
        }
    }
}
# The round's detailed route walks every tile of the block in its first iteration,
# however few nets lack wires: on four threads it took 28 GB and 12 minutes for the
# first 30% of the tiles.
set repair_round 1
set repaired 0
if {$repair_round && ($slow_setup < 0 || $fast_hold < 0 || $slow_hold < 0 || $slew_misses > 0 || [dict size $slow_clock_pins] > 0)} {
    set cells_before [cell_state]
    set pins_before [net_pins]

    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -start_incremental
    buffer_clock_pins $slow_clock_pins

    # The extracted parasitics stay on every net the repair leaves alone. A net that it
    # changes falls back on wire load models (EST-0027), which ASAP7 does not define,
    # so its wire is left out of the estimate. The 10 ps setup margin is meant to cover
    # that. The stage reports slack on the estimate and again after extraction, so each
    # run shows what the margin left. Global routes can't serve as the source here
    # (RSZ-0074 on the routed database).
    # repair_design runs only for slew misses: in run 12b it split a scan-enable net for
    # fanout alone, and the router then found no access point on one of its pins
    if {$slew_misses > 0} {
        unset_case_analysis [get_ports scan_en]
        set_max_fanout 24 [current_design]
        repair_design
        set_case_analysis 0 [get_ports scan_en]
    }
    repair_timing -setup -setup_margin 10 -repair_tns 100
    repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 5
    report_slack "routed, repaired on estimates"

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets to route again
    # A net is routed again when one of its cells is new, resized or moved, or when
    # its pins changed, as happens when a buffer is removed or inputs are swapped.
    set cells_after [cell_state]
    set pins_after [net_pins]
    set changed {}
    set cells_changed 0
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            incr cells_changed
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set changed [$net getName] 1
                }
            }
        }
    }
    set cells_removed 0
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            incr cells_removed
        }
    }
    dict for {name names} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
            dict set changed $name 1
        }
    }
    set unwired 0
    foreach name [dict keys $changed] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    puts "ECO: $cells_changed cells new, resized or moved, $cells_removed removed; [dict size $changed] nets changed, $unwired of them lost their wires"
    global_route -end_incremental


    # DETAILED ROUTING
    # Every signal wire is destroyed, the global routes stay as guides, and the whole
    # block is routed again. The router can't take its own routed block back: on run
    # 12's unedited database it stopped in its first iteration with DRT-1231 on an
    # untouched flop's pin, as it did three times in run 13 after the edits. There a
    # wire meets the pin's own M2 shape in one gcell while every access point of the pin
    # lies in the next, so the routing tile on the wire's side takes the pin and finds
    # no access point in it. 2,961 nets of run 12 had such a joint. With their wires
    # destroyed as well, the first iteration passed, but left 11,845 markers after 26
    # minutes, and the second walked the whole block again.
    set unwired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    puts "ECO: every signal wire destroyed ($unwired nets more); the global routes stay as guides"
    write_db $build/12_eco_edit.odb
    set routed_odb $build/12_eco_routed.odb
    file delete -force $routed_odb
    set log $build/logs/12_eco_route.log
    set failed [catch {exec env TJB_ECO_ROUTE_ODB=$build/12_eco_edit.odb TJB_ECO_ROUTED_ODB=$routed_odb \
        openroad -no_init -threads $::env(NUM_CORES) -exit $script >& $log} result]
    set stream [open $log]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^ECO |^\[ERROR|^Error|DRT-0199|^\[INFO DRT-0195\]} $line]} {
            puts "route: $line"
        }
    }
    close $stream
    if {$failed || ![file exists $routed_odb]} {
        error "ECO: the detailed route failed (see $log); 12_eco.odb is not written"
    }
    file rename -force $routed_odb $build/12_eco.odb
    set repaired 1

    # The routed netlist is the edited one, so the extraction of the routed database
    # applies to this session
    extract_apart $build/12_eco.odb 12_eco_after
    report_slack "routed, after the ECO"
} elseif {$slow_setup < 0 || $fast_hold < 0 || $slow_hold < 0 || $slew_misses > 0 || [dict size $slow_clock_pins] > 0} {
    puts [format "ECO: misses left unrepaired, the repair round is off: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF, %d slew misses" \
        $slow_setup $slow_hold $fast_hold $slew_misses]
} else {
    puts "ECO: no setup, hold or slew miss on the routed database; nothing changed"
}
if {!$repaired} {
    file copy -force $build/11_drt.odb $build/12_eco.odb
    # file copy keeps the routed database's date, which make would take as older
    # than the stage's stamp
    file mtime $build/12_eco.odb [clock seconds]
}
report_design_area
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
