source [file join [file dirname [info script]] setup.tcl]
open_database $build/8_place.odb
read_constraints constraints/tjb_func.sdc
source $::env(SET_RC_TCL)
# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M5 and M6,
# whose resistance is about 19 ohm/um
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Follows a clock net up through the tree's buffers to the net that fed the tree
proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match {BUFx*} [[$inst getMaster] getName]] && ![string match {CKINV*} [[$inst getMaster] getName]]} {
            return $net
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
}

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# MACRO CLOCK PINS
# The tree builder would give the five memories a tree of their own, clocked apart
# from the registers around them. Their clock pins leave the nets here and are hung on
# the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name ni {clk rclk wclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$name has no clock"
        }
        lappend macro_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "disconnected [llength $macro_pins] macro clock pins"
foreach entry $macro_pins {
    lassign $entry iterm root
    puts "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $root"
}
if {[llength $macro_pins] < 5} {
    error "each of the five macros must have a clock pin; found [llength $macro_pins] pins"
}

# CLOCK TREES
# BUFx12 at the root and BUFx4 to BUFx8 below it. Leaf clusters of 40 um let a few
# ring_clk registers beside the weight RAM reach 78 ps of slew at the typical corner
# once routed (run 11), against the kit's 60 ps, so clusters are held to 16 registers
# within 30 um.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_size 16 -sink_clustering_max_diameter 30

# HANG THE MACROS ON THE REGISTER TREE
# Each macro clock pin gets a buffer of the same cell as the leaf buffer of the
# nearest register on its clock, fed from the net that feeds that leaf buffer, so the
# memory is clocked at the registers' depth
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    if {![string match {*DFF*} [$master getName]] && ![string match {SDF*} [$master getName]]} {
        continue
    }
    set root [[clock_root [$clock_pin getNet]] getName]
    dict lappend sinks $root [list $clock_pin {*}[iterm_xy $clock_pin]]
}
set count 0
foreach entry $macro_pins {
    lassign $entry iterm root
    if {![dict exists $sinks $root]} {
        error "no register on $root for [[$iterm getInst] getName]"
    }
    lassign [iterm_xy $iterm] px py
    set best ""
    set best_distance 1e18
    foreach sink [dict get $sinks $root] {
        lassign $sink pin sx sy
        set distance [expr {abs($sx - $px) + abs($sy - $py)}]
        if {$distance < $best_distance} {
            set best $pin
            set best_distance $distance
        }
    }
    set leaf_net [$best getNet]
    set leaf_driver [$leaf_net getFirstOutput]
    set leaf_inst [expr {$leaf_driver eq "NULL" ? "NULL" : [$leaf_driver getInst]}]
    set name [string map {/ _ . _} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    if {$leaf_inst ne "NULL" && [string match {BUFx*} [[$leaf_inst getMaster] getName]]} {
        set feed [[$leaf_inst findITerm A] getNet]
        set buffer [odb::dbInst_create $block [$leaf_inst getMaster] macro_clkbuf_$name]
        set net [odb::dbNet_create $block macro_clknet_$name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        set x [expr {max([[$block getCoreArea] xMin], $px - 2000)}]
        $buffer setLocation $x [expr {$py - $py % 270}]
        $buffer setPlacementStatus PLACED
        puts [format "%s on a %s beside it, fed from %s (%.1f um from %s)" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
            [[$leaf_inst getMaster] getName] [$feed getName] [expr {$best_distance / 1000.0}] [[$best getInst] getName]]
    } else {
        $iterm connect $leaf_net
        puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf_net getName] directly"
    }
    incr count
}
global_connect
detailed_placement
puts "hung $count macro clock pins on the register tree"

# PROPAGATED CLOCKS
# The SDC is read again with the tree built, so the port budgets count from the mean
# arrival at the registers
set ::clock_tree_built 1
read_constraints constraints/tjb_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks clk -digits 1

# BALANCE THE GATED BRANCHES
# The tree builder balances the 218 clock gates' branches against the free registers
# only coarsely: at the slow corner the gated branches of the jet builder and sorter
# came 50 ps before the free registers (runs/08). Buffers in front of a gate's clock
# pin bring each gated branch within 10 ps of the free registers' mean.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {BUFx*} $master] && [[$iterm getMTerm] getName] eq "A"} {
            # The tree builder's dummy loads are buffers with no output net
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[tree_sinks $output]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}
proc mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[string match {ICG*} [[$inst getMaster] getName]]} {
            continue
        }
        set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match {ICG*} [[$inst getMaster] getName]] &&
        [[clock_root [[$inst findITerm CLK] getNet]] getName] eq "clk"} {
        lappend gates $inst
    }
}
puts "[llength $gates] clock gates on clk"
set free_sinks [tree_sinks [$block findNet clk]]
for {set pass 1} {$pass <= 10} {incr pass} {
    set target [mean_arrival $free_sinks]
    set added 0
    set worst 0.0
    foreach gate $gates {
        set mean [mean_arrival [tree_sinks [[$gate findITerm GCLK] getNet]]]
        if {$mean eq ""} {
            continue
        }
        set deficit [expr {$target - $mean}]
        set worst [expr {max($worst, $deficit)}]
        if {$deficit > 10.0} {
            set box [$gate getBBox]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
                -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
                -buffer_name gate_delay
            incr added
        }
    }
    puts [format "balance pass %d: free registers' mean %.1f ps, earliest gated branch %.1f ps before it, %d buffers added" \
        $pass $target $worst $added]
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
}
global_connect
detailed_placement

# The tree before any repair, for analysis
write_db $build/9_cts_tree.odb
if {[info exists ::env(TJB_STOP_AFTER_TREE)]} {
    exit
}
estimate_parasitics -placement
report_clock_latency -clocks clk -digits 1
foreach corner {slow fast} {
    puts [format "after the tree, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}

# TIMING REPAIR
# Setup at the slow corner, then hold at both, with margins for the difference
# between placement estimates and extracted wires
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 20 -verbose
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 8 -setup_margin 0 -max_buffer_percent 20
global_connect
detailed_placement
check_placement -verbose
check_supplies
check_macros
check_constrained

write_db $build/9_cts.odb

# REPORTS
estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
    puts [format "%s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
report_clock_latency -clocks clk -digits 1
report_clock_latency -clocks ring_clk -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
