source [file join [file dirname [info script]] setup.tcl]
open_database $build/4_scan_swap.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
set halo 2.0
set edge_gap 1.0
set ring_width 4.0
set margin_to_notch 1.08

# LANE REGISTERS
# A lane register is named UNIT.g_lane[L].u_lane.[SCOPE.]sN_NAME[B], so its lane, stage
# and bit follow from the name alone. A register group is SCOPE.sN_NAME within a lane.
set registers {}
set groups {}
set widths {}
set lane_count {}
set bit_count {}
set flop_width 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    if {![regexp {^(u_mac_array|u_graph)\.g_lane\[([0-9]+)\]\.u_lane\.(.+)$} $name -> unit lane group]} {
        continue
    }
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} $group -> group bit
    if {![regexp {(?:^|\.)s([0-9]+)_[^.]*$} $group -> stage]} {
        continue
    }
    lappend registers [list $inst $unit $lane $group $stage $bit]
    dict set groups $unit $group $stage
    if {![dict exists $widths $unit $group] || $bit >= [dict get $widths $unit $group]} {
        dict set widths $unit $group [expr {$bit + 1}]
    }
    if {![dict exists $lane_count $unit] || $lane >= [dict get $lane_count $unit]} {
        dict set lane_count $unit [expr {$lane + 1}]
    }
    if {![dict exists $bit_count $unit] || $bit >= [dict get $bit_count $unit]} {
        dict set bit_count $unit [expr {$bit + 1}]
    }
    set flop_width [expr {max($flop_width, [$master getWidth] / double($dbu))}]
}
foreach unit {u_mac_array u_graph} {
    if {![dict exists $groups $unit]} {
        error "no lane registers found in $unit"
    }
}

# SLICE REGIONS
# MAC lanes fill the south leg from the west end to the notch, below the RAMs.
set notch_x 0
set notch_y 0
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set x [$point getX]
    set y [$point getY]
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x [expr {$x / double($dbu)}]
        set notch_y [expr {$y / double($dbu)}]
    }
}
if {$notch_x == 0} {
    error "the die is not an L"
}
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set wt_box [[$block findInst u_wt_ram.u_mem] getBBox]

# The MAC strips stop short of the weight and embedding RAMs, which reach into the
# south leg from the north
set mac_north [expr {$notch_y - $edge_gap}]
foreach ram {u_wt_ram.u_mem u_emb_ram.u_mem} {
    set ram_box [[$block findInst $ram] getBBox]
    set mac_north [expr {min($mac_north, [$ram_box yMin] / double($dbu) - $halo - $edge_gap)}]
}
dict set region u_mac_array [list [expr {$core_west + $edge_gap}] [expr {$core_south + $edge_gap}] \
    [expr {$notch_x - $edge_gap}] $mac_north]
# Distance lanes span the north-west leg from the ring station to the neighbour-list
# RAMs, above the weight and embedding RAMs, so they border the front end that feeds
# them and the lists that they fill
set emb_box [[$block findInst u_emb_ram.u_mem] getBBox]
set nl_box [[$block findInst u_nl_ram1.u_mem] getBBox]
dict set region u_graph [list [expr {$core_west + $ring_width}] \
    [expr {max([$wt_box yMax], [$emb_box yMax]) / double($dbu) + $halo + $edge_gap}] \
    [expr {[$nl_box xMin] / double($dbu) - $halo - $edge_gap}] [expr {$core_north - $edge_gap}]]

# SITES
# Lane L takes strip L from the west. Its register groups, in stage order, fill the
# strip's columns from the south, one flop per slot and bit B in the slot after bit
# B - 1. A group that fits in a column never starts in one that can't hold it. The
# columns are made as short as that allows, and their slots are spread evenly over
# the strip's rows.
set table [open $build/slice_sites.tsv w]
puts $table "instance\tunit\tlane\tgroup\tstage\tbit\tx_um\ty_um"
foreach unit {u_mac_array u_graph} {
    lassign [dict get $region $unit] west south east north
    set lanes [dict get $lane_count $unit]
    set strip [expr {($east - $west) / $lanes}]
    set columns [expr {int(floor($strip / ($flop_width + $site_width)))}]
    set first_row [expr {$core_south + $row_height * ceil(($south - $core_south) / $row_height)}]
    set rows [expr {int(floor(($north - $first_row) / $row_height))}]
    set ordered {}
    set total 0
    dict for {group stage} [dict get $groups $unit] {
        set width [dict get $widths $unit $group]
        lappend ordered [list $group $stage $width]
        incr total $width
    }
    set ordered [lsort -index 1 -integer [lsort -index 0 $ordered]]
    if {$columns < 1 || $rows < 1} {
        error "$unit slice region is too small"
    }
    unset -nocomplain start
    set fits 0
    for {set per_column [expr {int(ceil($total / double($columns)))}]} {$per_column <= $rows} {incr per_column} {
        set next 0
        foreach entry $ordered {
            lassign $entry group stage width
            set room [expr {$per_column - $next % $per_column}]
            if {$width > $room && $width <= $per_column} {
                incr next $room
            }
            set start($group) $next
            incr next $width
        }
        if {$next <= $columns * $per_column} {
            set fits 1
            break
        }
    }
    if {!$fits} {
        error "$unit lane registers ($total a lane) do not fit $columns columns of $rows rows"
    }
    set pitch [expr {double($rows) / $per_column}]
    puts [format "%s: %d lanes in %.2f um strips of %d columns and %d rows, %d groups and %d flops a lane, every %.2f rows" \
        $unit $lanes $strip $columns $rows [llength $ordered] $total $pitch]
    foreach register $registers {
        lassign $register inst register_unit lane group stage bit
        if {$register_unit ne $unit} {
            continue
        }
        set slot [expr {$start($group) + $bit}]
        set column [expr {$slot / $per_column}]
        set row [expr {int(floor(($slot % $per_column) * $pitch))}]
        set x [expr {$west + $lane * $strip + $column * $strip / $columns}]
        set x [expr {$core_west + $site_width * floor(($x - $core_west) / $site_width)}]
        set y [expr {$first_row + $row * $row_height}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
}

# PORT AND MACRO REGISTERS
# Every data port and every macro pin is registered, and that flop stands beside its
# pin. It is found through buffers, inverters and at most one gate (a synchronous
# reset or the scan_en gate on a macro enable). Pins closer than a flop's width take
# turns one, two and three rows or columns in from the edge. Tied bits and macro
# outputs that nothing reads have no flop.
proc pin_register {net forward} {
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq ($forward ? "D" : "QN")} {
                return $inst
            }
            if {[string match TIE* [$master getName]]} {
                return tie
            }
            set cost [expr {[regexp {^(BUF|INV)} [$master getName]] ? 0 : 1}]
            if {[$master isSequential] || [$master isBlock] || $depth + $cost > 1} {
                continue
            }
            foreach other [$inst getITerms] {
                if {$other ne $iterm && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
                    lappend pending [list [$other getNet] [expr {$depth + $cost}]]
                }
            }
        }
    }
    return ""
}

# Each entry: flop, pin name, the edge it stands against, position along the edge
set die [$block getDieArea]
set anchors {}
set tied 0
set unread 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(trk_|jet_|ring_in_|ring_out_)} [$bterm getName]]} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    if {[$pin yMin] == [$die yMin]} {
        set edge [list south $core_south]
        set along $x
    } elseif {[$pin xMin] == [$die xMin]} {
        set edge [list east $core_west]
        set along $y
    } else {
        set edge [list west [expr {$notch_x - $margin_to_notch}]]
        set along $y
    }
    lappend anchors [list [pin_register [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] \
        [$bterm getName] $edge $along]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[llength [[$iterm getNet] getITerms]] == 1 && [llength [[$iterm getNet] getBTerms]] == 0} {
            incr unread
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        if {$x > ([$box xMin] + [$box xMax]) / 2.0 / $dbu} {
            set edge [list east [expr {[$box xMax] / double($dbu) + $halo}]]
        } else {
            set edge [list west [expr {[$box xMin] / double($dbu) - $halo}]]
        }
        lappend anchors [list [pin_register [$iterm getNet] [$iterm isOutputSignal]] \
            "[$inst getName]/[[$iterm getMTerm] getName]" $edge $y]
    }
}

# A flop faces its edge from the side given: south stacks rows upward, east stacks
# columns eastward from the edge, west stacks them westward
set pins {}
set placed {}
foreach anchor [lsort -real -index 3 $anchors] {
    lassign $anchor inst name edge along
    if {$inst eq "tie"} {
        incr tied
        continue
    }
    if {$inst eq ""} {
        error "$name has no register"
    }
    if {[dict exists $placed $inst]} {
        continue
    }
    dict set placed $inst 1
    lassign $edge side line
    set key "$side $line"
    set step [expr {$side eq "south" ? $flop_width + $site_width : $row_height}]
    if {[info exists last($key)] && $along - $last($key) < $step} {
        set turn($key) [expr {($turn($key) + 1) % 3}]
    } else {
        set turn($key) 0
    }
    set last($key) $along
    switch $side {
        south { set x $along; set y [expr {$line + $turn($key) * $row_height}] }
        east { set x [expr {$line + $turn($key) * ($flop_width + $site_width)}]; set y $along }
        west { set x [expr {$line - ($turn($key) + 1) * ($flop_width + $site_width)}]; set y $along }
    }
    set x [expr {$core_west + $site_width * floor(($x - $core_west) / $site_width)}]
    set y [expr {$core_south + $row_height * floor(($y - $core_south) / $row_height)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend pins [list $inst $name]
}

# LEGALIZE AND FIX
# Taps and endcaps stand on some sites, so a register that lands on one moves to the
# nearest free site within 5.4 um along its row, or failing that in the rows up to
# three above and below, before it is fixed. The tables keep the legal sites.
set site [expr {round($site_width * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments([$box yMin]) [list [$box xMin] [$box xMax]]
    set orientation([$box yMin]) [$row getOrient]
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}
proc legalize {inst} {
    upvar #0 segments segments occupied occupied orientation orientation site site dbu dbu
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x slot_y
    foreach rows {0 1 -1 2 -2 3 -3} {
        set y [expr {$slot_y + $rows * $height}]
        if {![info exists segments($y)]} {
            continue
        }
        for {set step 0} {$step < 200} {incr step} {
            set candidate [expr {$x + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
            set inside 0
            foreach segment $segments($y) {
                if {$candidate >= [lindex $segment 0] && $candidate + $width <= [lindex $segment 1]} {
                    set inside 1
                }
            }
            if {!$inside} {
                continue
            }
            set free 1
            if {[info exists occupied($y)]} {
                foreach span $occupied($y) {
                    if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
                        set free 0
                        break
                    }
                }
            }
            if {$free} {
                $inst setOrient $orientation($y)
                $inst setLocation $candidate $y
                $inst setPlacementStatus FIRM
                lappend occupied($y) [list $candidate [expr {$candidate + $width}]]
                return [list [expr {$candidate / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
    error [format "no free site near the slot of %s at (%.3f, %.3f) um" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$slot_y / double($dbu)}]]
}

foreach register $registers {
    lassign $register inst unit lane group stage bit
    lassign [legalize $inst] x y
    puts $table [format "%s\t%s\t%d\t%s\t%d\t%d\t%.3f\t%.3f" [$inst getName] $unit $lane $group $stage $bit $x $y]
}
close $table
puts "fixed [llength $registers] lane registers"

set table [open $build/pin_sites.tsv w]
puts $table "instance\tpin\tx_um\ty_um"
foreach entry $pins {
    lassign $entry inst name
    lassign [legalize $inst] x y
    puts $table [format "%s\t%s\t%.3f\t%.3f" [$inst getName] $name $x $y]
}
close $table
puts "fixed [llength $pins] port and macro registers beside their pins ($tied tied and $unread unread pins have none)"

write_db $build/5_slice.odb
