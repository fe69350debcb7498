# Holds the placed design and the flow's settings to the floorplan and scan targets.
# Run by openroad from the project's root. TJB_CHECK_ODB names another database.
set build build/flow
set odb $build/8_place.odb
if {[info exists ::env(TJB_CHECK_ODB)]} {
    set odb $::env(TJB_CHECK_ODB)
}
set misses 0
proc verdict {name ok detail} {
    global misses
    puts [format "%-6s %-24s %s" [expr {$ok ? "pass" : "MISS"}] $name $detail]
    if {!$ok} {
        incr misses
    }
}

if {[catch {

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# OUTLINE
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set notch {}
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    dict set corners "[$point getX],[$point getY]" 1
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
        set notch [list [$point getX] [$point getY] [$die xMax] [$die yMax]]
    }
}
# The polygon may repeat its first point at the end
set vertices [dict size $corners]
if {$vertices != 6 || [llength $notch] == 0} {
    error "the die is not an L ($vertices vertices)"
}
lassign $notch notch_x notch_y
set width [um [$die dx]]
set height [um [$die dy]]
set notch_width [expr {($width - [um $notch_x]) / $width}]
set notch_height [expr {($height - [um $notch_y]) / $height}]
set l_area [expr {$width * $height - ($width - [um $notch_x]) * ($height - [um $notch_y])}]
verdict outline [expr {abs($width / $height - 1.6) <= 0.05 && abs($notch_width - 0.3) <= 0.02 && abs($notch_height - 0.4) <= 0.02}] \
    [format "%.2f x %.2f um (%.3f to 1), notch %.1f%% of width and %.1f%% of height" \
        $width $height [expr {$width / $height}] [expr {100 * $notch_width}] [expr {100 * $notch_height}]]

# UTILIZATION
# The outline is sized so that the synthesized cells and macros fill 54% of the L
set stat [open $build/reports/synth_stat.txt]
set synth_area ""
regexp {Chip area for module[^:]*:\s*([0-9.]+)} [read $stat] -> synth_area
close $stat
if {$synth_area eq ""} {
    error "no chip area in synth_stat.txt"
}
verdict outline_utilization [expr {abs($synth_area / $l_area - 0.54) <= 0.015}] \
    [format "synthesized %.0f um2 over the L's %.0f um2 is %.1f%% (54%% planned)" $synth_area $l_area [expr {100 * $synth_area / $l_area}]]

set core_points [[$block getCoreAreaPolygon] getPoints]
set core_area 0.0
set count [$core_points size]
for {set index 0} {$index < $count} {incr index} {
    set a [$core_points get $index]
    set b [$core_points get [expr {($index + 1) % $count}]]
    set core_area [expr {$core_area + [um [$a getX]] * [um [$b getY]] - [um [$b getX]] * [um [$a getY]]}]
}
set core_area [expr {abs($core_area) / 2.0}]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set max_utilization 0.70
verdict placed_utilization [expr {$placed_area / $core_area <= $max_utilization}] \
    [format "cells, taps and macros fill %.1f%% of the L's core (at most %.0f%%)" \
        [expr {100 * $placed_area / $core_area}] [expr {100 * $max_utilization}]]

# NOTCH KEEP-OUT
proc in_notch {box} {
    global notch
    lassign $notch x0 y0 x1 y1
    return [expr {[$box xMax] > $x0 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box yMin] < $y1}]
}
set rows 0
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} {
        incr rows
    }
}
set cells 0
foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} {
        incr cells
    }
}
set straps 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch $box]} {
                incr straps
            }
        }
    }
}
set wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [in_notch [$wire getBBox]]} {
        incr wires
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
        lappend open_layers [$layer getName]
    }
}
verdict notch_keep_out [expr {$rows + $cells + $straps + $wires == 0 && [llength $open_layers] == 0}] \
    "rows $rows, cells $cells, strap shapes $straps, signal wires $wires, unobstructed layers {$open_layers}"

# PIN SIDES
# Each group sits on its own edge: side, low and high end along it, in um
set lane_west [um [[$block getCoreArea] xMin]]
set lane_mid [expr {($lane_west + [um $notch_x]) / 2.0}]
set sides [list \
    {trk_*} [list notch [um $notch_y] $height] \
    {jet_*} [list south [um $notch_x] $width] \
    {ring_*} [list west 0 $height] \
    {scan_*} [list west 0 $height] \
    {clk rst_n} [list south [expr {$lane_mid - 0.1 * $width}] [expr {$lane_mid + 0.1 * $width}]]]
foreach {patterns side} $sides {
    lassign $side edge low high
    set wrong {}
    set total 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        incr total
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} {
            lappend wrong $name
            continue
        }
        set box [[lindex $pins 0] getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        switch $edge {
            notch { set ok [expr {abs([um [$box xMax]] - [um $notch_x]) < 0.01 && $y >= $low && $y <= $high}] }
            south { set ok [expr {[$box yMin] == [$die yMin] && $x >= $low && $x <= $high}] }
            west  { set ok [expr {[$box xMin] == [$die xMin] && $y >= $low && $y <= $high}] }
        }
        if {!$ok} {
            lappend wrong $name
        }
    }
    verdict "pins $patterns" [expr {$total > 0 && [llength $wrong] == 0}] \
        "$total on the $edge edge, [llength $wrong] misplaced [lrange $wrong 0 4]"
}

# MACRO PINS FACE THEIR LOGIC
# The side that holds a macro's signal pins is read from the placed pin shapes, and the
# cells on its nets must lie on that side on average
set facing {u_trk_buf.u_mem west u_nl_ram0.u_mem east u_nl_ram1.u_mem east u_wt_ram.u_mem east u_emb_ram.u_mem west}
dict for {name side} $facing {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        verdict "macro $name" 0 "not found"
        continue
    }
    set box [$inst getBBox]
    set center [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set pin_x {}
    set cell_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        # The macros' LEFs mark their clock pins USE SIGNAL, and a clock net's sinks
        # spread over the whole die, so clock pins don't count here. Nor do tied
        # pins, whose constant net is shared with other macros.
        if {[string match *clk [[$iterm getMTerm] getName]]} {
            continue
        }
        set tied 0
        foreach other [[$iterm getNet] getITerms] {
            if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} {
            continue
        }
        set pin_box [$iterm getBBox]
        lappend pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]]
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne $inst} {
                set other_box [[$other getInst] getBBox]
                lappend cell_x [um [expr {([$other_box xMin] + [$other_box xMax]) / 2.0}]]
            }
        }
    }
    set pins_mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    set cells_mean [expr {[tcl::mathop::+ {*}$cell_x] / [llength $cell_x]}]
    set pin_side [expr {$pins_mean > $center ? "east" : "west"}]
    set cell_side [expr {$cells_mean > $center ? "east" : "west"}]
    verdict "macro $name" [expr {$pin_side eq $side && $cell_side eq $side}] \
        [format "%s, pins on the %s edge, its cells on average %.1f um to the %s" \
            [$inst getOrient] $pin_side [expr {abs($cells_mean - $center)}] $cell_side]
}

# SCAN CHAINS
# Each chain is traced from scan_in through buffers, inverters and SI pins to scan_out
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
proc next_stage {net chain} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                lappend found port
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set expected [expr {$chain < 7 ? "clk" : "ring_clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no scan_in"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {1} {
        set next [next_stage $net $chain]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        if {$next eq "port"} {
            break
        }
        set last $next
        incr length
        set source [clock_source [$last findITerm CLK]]
        if {$source ne $expected} {
            lappend chain_faults "[$last getName] on chain $chain is clocked by '$source'"
        }
        if {$length > $scan_flops} {
            lappend chain_faults "chain $chain loops"
            break
        }
        set net [[$last findITerm QN] getNet]
    }
    if {$last ne "" && [regexp {\.meta_q(\$.*)?$} [$last getName]]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr chained $length
}
verdict scan_chains [expr {[llength $lengths] == 8 && [llength $chain_faults] == 0 && $chained == $scan_flops}] \
    "lengths {$lengths}, $chained of $scan_flops scan flops chained, [llength $chain_faults] faults [lrange $chain_faults 0 2]"

# ROUTING LAYERS
# Signals stay on M1 to M7 in the flow's settings and in the database, and M8 and M9
# carry only supply
source $::env(TJB_VARS)
set settings_ok [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) in {M1 M2} && $::env(MIN_CLK_ROUTING_LAYER) in {M1 M2 M3 M4 M5 M6 M7}}]
set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} {
                    incr high_signal
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != 7} {
            if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > 7} {
                incr high_signal
            }
        }
    }
    if {[llength [$net getSWires]] > 0} {
        incr high_signal
    }
}
set supply_layers {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            # Vias and the small fill that pdngen adds around via stacks are not straps
            if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set supply_pins {}
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_pins [[$box getTechLayer] getName]
        }
    }
}
set supply_pins [lsort -unique $supply_pins]
verdict routing_layers [expr {$settings_ok && $high_signal == 0 && $supply_layers eq {M1 M2 M5 M6 M7 M8 M9} && [llength $supply_pins] && [lsearch -not -inline -all $supply_pins {M[89]}] eq {}}] \
    "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $high_signal signal shapes above M7, supply on {$supply_layers}, supply pins on {$supply_pins}"

} message]} {
    puts "MISS   check could not run: $message"
    incr misses
}

puts [expr {$misses ? "FLOORPLAN CHECK FAILED ($misses misses)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$misses ? 1 : 0}]
