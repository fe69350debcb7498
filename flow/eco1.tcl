source [file join [file dirname [info script]] setup.tcl]
set script [file normalize [info script]]
set eco $::env(TJB_ECO_BUILD)

# EXTRACTION
# As in the release's ECO stage, extraction runs in a process of its own, because
# extract_parasitics rewrites the wires of the database in its session.
if {[info exists ::env(TJB_EXTRACT_ODB)]} {
    read_db $::env(TJB_EXTRACT_ODB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(TJB_EXTRACT_SPEF)
    exit
}

# FINAL DATABASE, NETLIST AND DEF
if {[info exists ::env(TJB_ECO1_FINAL_ODB)]} {
    open_database $::env(TJB_ECO1_FINAL_ODB)
    check_placement -verbose
    check_supplies
    check_macros
    if {![design_is_routed]} {
        error "the ECO's final database has unrouted nets"
    }
    write_db $eco/final/tjb.odb
    write_verilog $eco/final/tjb.v
    write_def $::env(TJB_ECO1_RESULTS)/6_final.def
    report_design_area
    exit
}

# ROUTING
# Only the nets without wires are routed. The router's first pass walks every tile of
# the loaded block, and a tile takes every pin that a wire of its net meets inside it,
# offering only the pin's access points inside the tile. Where a wire meets a pin's M2
# shape in one tile while the pin's access points all lie in the next, the route stops
# with DRT-1231 (run 14). The route therefore keeps to tiles of 7 gcells from the grid's
# origin, and multiples of them, and the nets with such a joint on those tile edges lose
# their wires and are routed again with the changed ones.
if {[info exists ::env(TJB_ECO1_ROUTE_ODB)]} {
    open_database $::env(TJB_ECO1_ROUTE_ODB)
    set block [ord::get_db_block]
    set_routing_layers -signal M2-M7 -clock M4-M7
    set tile 7

    pin_access
    set gcell_grid [$block getGCellGrid]
    if {$gcell_grid eq "NULL"} {
        error "the ECO database has no gcell grid"
    }
    proc grid_origin {lines} {
        set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
        for {set index 2} {$index < [llength $lines] - 1} {incr index} {
            if {[lindex $lines $index] - [lindex $lines $index-1] != $step} {
                error "the gcell grid is not uniform"
            }
        }
        return [list [lindex $lines 0] $step]
    }
    lassign [grid_origin [$gcell_grid getGridX]] grid_x0 grid_dx
    lassign [grid_origin [$gcell_grid getGridY]] grid_y0 grid_dy
    proc tile_of {x y} {
        global grid_x0 grid_dx grid_y0 grid_dy tile
        return [list [expr {(($x - $grid_x0) / $grid_dx) / $tile}] [expr {(($y - $grid_y0) / $grid_dy) / $tile}]]
    }

    set m2_shapes {}
    proc m2_shapes {mterm} {
        global m2_shapes
        set key [[$mterm getMaster] getName]/[$mterm getName]
        if {![dict exists $m2_shapes $key]} {
            set rects {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq "M2"} {
                        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
            dict set m2_shapes $key $rects
        }
        return [dict get $m2_shapes $key]
    }
    proc placed {inst x y} {
        set master [$inst getMaster]
        set box [$inst getBBox]
        switch [$inst getOrient] {
            R0 { }
            MX { set y [expr {[$master getHeight] - $y}] }
            MY { set x [expr {[$master getWidth] - $x}] }
            R180 {
                set x [expr {[$master getWidth] - $x}]
                set y [expr {[$master getHeight] - $y}]
            }
            default { error "[$inst getName] has orientation [$inst getOrient]" }
        }
        return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]]
    }

    # Joints of M2 wires on pins' M2 shapes whose tiles hold none of the pin's access points
    set joints 0
    set apart {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            foreach rect [m2_shapes [$iterm getMTerm]] {
                lassign $rect x0 y0 x1 y1
                lassign [placed $inst $x0 $y0] ax ay
                lassign [placed $inst $x1 $y1] bx by
                lappend pins [list $iterm [expr {min($ax, $bx)}] [expr {min($ay, $by)}] \
                    [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
            }
        }
        if {$pins eq ""} {
            continue
        }
        set wires {}
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} {
                    set box [$shape getBox]
                    lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach pin $pins {
            lassign $pin iterm px0 py0 px1 py1
            set served {}
            foreach point [$iterm getPrefAccessPoints] {
                lassign [$point getPoint] x y
                dict set served [tile_of {*}[placed [$iterm getInst] $x $y]] 1
            }
            foreach rect $wires {
                lassign $rect wx0 wy0 wx1 wy1
                if {$wx1 <= $px0 || $wx0 >= $px1 || $wy1 <= $py0 || $wy0 >= $py1} {
                    continue
                }
                lassign [tile_of [expr {max($wx0, $px0)}] [expr {max($wy0, $py0)}]] tx0 ty0
                lassign [tile_of [expr {min($wx1, $px1) - 1}] [expr {min($wy1, $py1) - 1}]] tx1 ty1
                set missing 0
                for {set tx $tx0} {$tx <= $tx1} {incr tx} {
                    for {set ty $ty0} {$ty <= $ty1} {incr ty} {
                        if {![dict exists $served [list $tx $ty]]} {
                            set missing 1
                        }
                    }
                }
                if {$missing} {
                    incr joints
                    dict set apart [$net getName] 1
                }
            }
        }
    }
    foreach name [dict keys $apart] {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    puts "ECO1: $joints pin joints on tile edges, on [dict size $apart] nets, which lose their wires"
    puts "ECO1: $unrouted nets to route"
    set stream [open $eco/14_eco1_joint_nets.txt w]
    puts $stream [join [lsort [dict keys $apart]] "\n"]
    close $stream

    # One pass that routes the nets without wires over every tile, then repair passes
    # in tiles with markers only. Every pass keeps tile edges on multiples of 7 gcells
    # from the origin. Tiles of 7, 14, 21, 28 and 35 gcells take turns, so that a marker
    # on one size's edge lies inside another's; only lines at multiples of 420 gcells,
    # beyond the die, are edges of them all. The costs follow the router's own schedule
    # (shape cost 8, marker cost 32), and every third pass also rips up the nets near
    # the markers, as the router's own schedule does to leave a stuck state. Run 16's
    # first attempt, with ripups of marked nets only and sizes up to 28, stalled near
    # 125 markers. Arguments: size, offset, maze iterations, DRC cost, marker cost,
    # fixed-shape cost, marker decay, ripup mode (0 markers, 2 near markers, 3 nets
    # without wires), follow guides.
    set start [clock seconds]
    detailed_route -single_step_dr -output_drc $eco/reports/14_eco1_drc.rpt -verbose 1
    drt::step_dr 7 0 3 8 0 8 0.95 3 1
    set passes {}
    set sizes {7 14 21 28 35}
    set costs {
        {8 16 8 32 16 0.95}
        {8 16 16 32 24 0.95}
        {16 16 32 64 80 0.95}
        {16 32 64 128 400 0.99}
        {32 64 128 256 800 0.999}
    }
    set index 0
    foreach cost $costs {
        lassign $cost maze_first maze_last drc marker fixed decay
        foreach size $sizes {
            set mode [expr {$index % 3 == 2 ? 2 : 0}]
            set maze [expr {$mode == 2 ? $maze_last : $maze_first}]
            lappend passes [list $size 0 $maze $drc $marker $fixed $decay $mode 0]
            incr index
        }
    }
    foreach pass $passes {
        if {[detailed_route_num_drvs] == 0} {
            break
        }
        drt::step_dr {*}$pass
        puts "ECO1 route pass $pass: [detailed_route_num_drvs] violations, [expr {[clock seconds] - $start}] s"
    }
    drt::step_end
    set markers [detailed_route_num_drvs]
    puts "ECO1 detailed route: $markers violations after the last pass, [expr {[clock seconds] - $start}] s"

    # A failed block is kept for diagnosis
    global_connect
    if {[catch {
        if {$markers > 0} {
            error "the ECO's detailed route left $markers violations (see $eco/reports/14_eco1_drc.rpt)"
        }
        if {![design_is_routed]} {
            error "the ECO left unrouted nets"
        }
        check_placement -verbose
        check_supplies
    } message]} {
        write_db $eco/14_eco1_route_unfinished.odb
        error $message
    }
    write_db $::env(TJB_ECO1_ROUTED_ODB)
    exit
}

proc read_parasitics {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
proc extract_apart {odb name} {
    global eco script
    exec env TJB_EXTRACT_ODB=$odb TJB_EXTRACT_SPEF=$eco/$name.spef \
        openroad -no_init -threads $::env(NUM_CORES) -exit $script \
        >& $eco/logs/${name}_extract.log
    read_parasitics $eco/$name.spef
}
proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
}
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
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
proc location {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# ROUTE STAGE
# The edited database is routed in a process of its own, whose peak (about 30 GB) then
# comes alone, and the routed block is extracted and timed here
if {$::env(TJB_ECO1_STAGE) eq "route"} {
    # DETAILED ROUTING, in a process of its own
    set routed_odb $eco/14_eco1_routed.odb
    file delete -force $routed_odb
    set log $eco/logs/14_eco1_route.log
    set start [clock seconds]
    set failed [catch {exec env TJB_ECO1_ROUTE_ODB=$eco/13_eco1_edit.odb TJB_ECO1_ROUTED_ODB=$routed_odb \
        openroad -no_init -threads $::env(NUM_CORES) -exit $script >& $log} result]
    set stream [open $log]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^ECO1[ :]|^\[ERROR|^Error|DRT-0199|^\[INFO DRT-0195\]|elapsed time} $line]} {
            puts "route: $line"
        }
    }
    close $stream
    if {$failed || ![file exists $routed_odb]} {
        error "ECO1: the detailed route failed (see $log)"
    }
    puts "ECO1: route process took [expr {[clock seconds] - $start}] s"

    # TIMING ON THE ROUTED ECO
    open_database $routed_odb
    set ::clock_tree_built 1
    read_constraints constraints/tjb_func.sdc
    set_propagated_clock [all_clocks]
    extract_apart $routed_odb 14_eco1
    report_slack "ECO 1, routed and extracted"
    report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # FINAL DATABASE, NETLIST AND DEF of the ECO, from the routed database. The DEF goes
    # beside the results, where the GDS merge looks for it.
    exec env TJB_ECO1_FINAL_ODB=$routed_odb openroad -no_init -threads $::env(NUM_CORES) -exit $script \
        >& $eco/logs/15_eco1_final.log
    puts "ECO1: final database, netlist and DEF written"
    exit
}

# START: RELEASE 1.0'S FINAL DATABASE
# The release's extraction of its routed block gives the parasitics of every net that
# the ECO leaves alone
open_database $build/final/tjb.odb
set ::clock_tree_built 1
read_constraints constraints/tjb_func.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
file mkdir $eco/logs $eco/reports $eco/final $::env(TJB_ECO1_RESULTS)

if {[info exists ::env(TJB_RELEASE_SPEF)]} {
    read_parasitics $::env(TJB_RELEASE_SPEF)
} else {
    extract_apart $build/final/tjb.odb 13_release
}
report_slack "release 1.0"

set cells_before [cell_state]
set pins_before [net_pins]

# NEW LOGIC
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Fill is taken out for legalization and placed again afterwards (FILL below)
set fillers {}
foreach inst [$block getInsts] {
    if {[string match {FILLER*} [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
}
puts "ECO1: [llength $fillers] fill cells taken out"

source $::env(TJB_ECO1_EDITS)

# Outputs: the release's output buffer is joined to the new logic, and the tie cell
# that drove it is removed with its net
set removed {}
foreach output $eco_outputs {
    lassign $output port net_name
    set port_net [[$block findBTerm $port] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
        error "ECO1: $port is not driven by an output buffer"
    }
    set input [$driver findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect [$block findNet $net_name]
    foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if {[string match {TIE*} [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            break
        }
    }
    if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
    puts "ECO1: $port driven by [$driver getName] from $net_name"
}
puts "ECO1: removed [llength $removed] cells: $removed"

# First places: each new cell at the mean of the placed pins on its nets, in rounds,
# so that a cone fills in from its leaves
set unplaced $eco_cells
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
    set still {}
    set moves {}
    foreach name $unplaced {
        set inst [$block findInst $name]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [$other_inst getPlacementStatus] ni {NONE UNPLACED}} {
                    lassign [location $other_inst] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count == 0} {
            lappend still $name
        } else {
            lappend moves $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
    foreach {inst x y} $moves {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $still
}
if {[llength $unplaced] > 0} {
    error "ECO1: cells with no placed neighbour: $unplaced"
}

# CLOCK AND SCAN ENABLE
# Each new register takes the clock leaf net and the scan-enable net of the nearest
# register on the core clock's register tree, so the tree gains sinks and no buffer
set registers {}
foreach inst [$block getInsts] {
    if {[string match {SDFH*} [[$inst getMaster] getName]] && [lsearch -exact $eco_registers [$inst getName]] < 0} {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net ne "NULL" && [string match {clknet_leaf_*_clk_regs} [$clock_net getName]]} {
            lappend registers [list $inst {*}[location $inst]]
        }
    }
}
proc nearest {x y candidates} {
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        lassign $candidate inst cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}
set clock_leaves {}
foreach name $eco_registers {
    set inst [$block findInst $name]
    lassign [nearest {*}[location $inst] $registers] neighbour distance
    set clock_net [[$neighbour findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    dict set clock_leaves [$clock_net getName] 1
    puts [format "ECO1: %s clocked by %s with %s, %.1f um away" $name [$clock_net getName] [$neighbour getName] [expr {$distance / 1000.0}]]
}

# SCAN CHAINS
# The chains are traced from each scan_in port, through the buffers on the way, to the
# scan-in pins and finally the scan_out port
proc next_scan_pins {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match {SDFH*} $master] && $pin eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend found $bterm
            }
        }
    }
    return $found
}
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set next [next_scan_pins $net]
        if {[llength $next] != 1} {
            error "ECO1: chain $chain forks or ends after [llength $flops] flops"
        }
        set pin [lindex $next 0]
        if {[string match {scan_out*} [$pin getName]]} {
            break
        }
        set inst [$pin getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    dict set chains $chain $flops
}
set lengths {}
dict for {chain flops} $chains {
    lappend lengths [llength $flops]
}
puts "ECO1: chain lengths before: $lengths"

# Each new flop goes to the shortest core-clock chain with a flop within 20 um, after
# that chain's nearest flop
set reach 20000
foreach name $eco_registers {
    set inst [$block findInst $name]
    lassign [location $inst] x y
    set choice ""
    for {set chain 0} {$chain < 7} {incr chain} {
        set candidates {}
        set flops [dict get $chains $chain]
        for {set index 0} {$index < [llength $flops] - 1} {incr index} {
            set flop [lindex $flops $index]
            if {[lsearch -exact $eco_registers [$flop getName]] < 0} {
                lappend candidates [list $index {*}[location $flop]]
            }
        }
        lassign [nearest $x $y $candidates] index distance
        if {$distance > $reach} {
            continue
        }
        set length [llength $flops]
        if {$choice eq "" || $length < [lindex $choice 1] || ($length == [lindex $choice 1] && $distance < [lindex $choice 3])} {
            set choice [list $chain $length $index $distance]
        }
    }
    if {$choice eq ""} {
        error "ECO1: no chain has a flop within [expr {$reach / 1000}] um of $name"
    }
    lassign $choice chain length index distance
    set flops [dict get $chains $chain]
    set after [lindex $flops $index]
    set before [lindex $flops $index+1]
    set scan_in [$before findITerm SI]
    set scan_net [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SI] connect $scan_net
    $scan_in connect [[$inst findITerm QN] getNet]
    dict set chains $chain [linsert $flops $index+1 $inst]
    puts [format "ECO1: %s on chain %d after %s, %.1f um away" $name $chain [$after getName] [expr {$distance / 1000.0}]]
}
set lengths {}
set stream [open $eco/scan_chains.tsv w]
puts $stream "chain\tposition\tinstance\tclock"
dict for {chain flops} $chains {
    lappend lengths [llength $flops]
    set position 0
    foreach flop $flops {
        puts $stream "$chain\t$position\t[$flop getName]\t[expr {$chain == 7 ? "ring_clk" : "clk"}]"
        incr position
    }
}
close $stream
puts "ECO1: chain lengths after: $lengths"

# REPAIR OF THE NEW PATHS
# The nets that the ECO made or changed have no extracted parasitics. Each gets the
# wire capacitance of its half-perimeter at the signal layers' average, so that the
# repair sees the long new nets between the frame and the jet pins. The release has no
# miss, and the margins stay below its own slack (setup +12.4 ps at SS, hold +3.6 ps at
# FF), so the repair acts only where the ECO made a miss.
proc estimate_new_nets {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set box ""
        foreach iterm [$net getITerms] {
            lassign [location [$iterm getInst]] x y
            if {$box eq ""} {
                set box [list $x $y $x $y]
            } else {
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found && $box ne ""} {
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
            }
        }
        if {$box eq ""} {
            continue
        }
        lassign $box x0 y0 x1 y1
        set length [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}]
        set_load [expr {$length * 0.173}] [get_nets $name]
    }
}
proc changed_nets {cells_before pins_before} {
    set block [ord::get_db_block]
    set cells_after [cell_state]
    set pins_after [net_pins]
    set changed {}
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set changed [$net getName] 1
                }
            }
        }
    }
    dict for {name names} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
            dict set changed $name 1
        }
    }
    return [dict keys $changed]
}
set_dont_touch [get_cells *]
foreach name $eco_cells {
    unset_dont_touch [get_cells $name]
}
estimate_new_nets [changed_nets $cells_before $pins_before]
report_slack "ECO logic, new nets estimated"
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100

# Hold repair can't buffer in front of a locked cell, and the scan-in pins that the new
# flops feed belong to release 1.0's flops. Each endpoint under the margin therefore gets
# a buffer of its own, the release's hold buffer cell, one round at a time.
proc fix_hold {margin} {
    for {set round 0} {$round < 8} {incr round} {
        set endpoints {}
        foreach corner {fast slow} {
            foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100 -slack_max $margin] {
                dict set endpoints [get_full_name [get_property $path endpoint]] 1
            }
        }
        if {[dict size $endpoints] == 0} {
            return
        }
        foreach name [dict keys $endpoints] {
            set pin [get_pins $name]
            set inst [get_cells -of_objects $pin]
            unset_dont_touch $inst
            lassign [location [sta::sta_to_db_inst $inst]] x y
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name eco1_hold -net_name eco1_hold_net
            set_dont_touch $inst
            puts "ECO1: hold buffer in front of $name"
        }
        estimate_new_nets [changed_nets $::cells_before $::pins_before]
    }
    error "ECO1: hold misses left after eight rounds of buffers"
}
fix_hold 3.0
estimate_new_nets [changed_nets $cells_before $pins_before]
report_slack "ECO logic, repaired"

# The locks held the repairs off release 1.0's cells, and a locked cell also misses its
# supply pins in global_connect, so every lock goes before legalization
unset_dont_touch [get_cells *]

# LEGALIZATION
# Every cell of release 1.0 is locked, so only the new cells move into free sites
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts "ECO1: start cell $name changed: [dict get $cells_before $name]"
    }
}
if {$moved > 0} {
    error "ECO1: $moved cells of release 1.0 moved or changed"
}

# FILL
# The filler placement names each fill cell by its row and site, so it puts back the
# release's own fill cells wherever the new cells left their gaps as they were
set masters {}
foreach cell $::env(FILL_CELLS) {
    if {[string match {FILLER*} $cell]} {
        lappend masters $cell
    }
}
filler_placement $masters
global_connect
set kept 0
set old_fill {}
foreach filler $fillers {
    lassign $filler name master_name x y orient status
    dict set old_fill $name [list $master_name $x $y $orient]
}
set new_fill 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match {FILLER*} $master_name]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $old_fill $name] && [dict get $old_fill $name] eq [list $master_name {*}[$inst getLocation] [$inst getOrient]]} {
        incr kept
    } else {
        incr new_fill
    }
}
puts "ECO1: [llength $fillers] fill cells in release 1.0, $kept of them unchanged, $new_fill new or changed"
check_placement -verbose
check_supplies

# NETS TO ROUTE
# A net is routed again when one of its cells is new or when its pins changed. The
# clock leaves that gained a sink are among them.
set changed [changed_nets $cells_before $pins_before]
set unwired 0
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
set cells_added 0
dict for {name state} [cell_state] {
    if {![dict exists $cells_before $name] && ![string match {FILLER*} [lindex $state 0]]} {
        incr cells_added
    }
}
puts "ECO1: $cells_added cells added (fill aside), [llength $removed] removed; [llength $changed] nets changed, $unwired of them lost their wires"
set stream [open $eco/14_eco1_changed_nets.txt w]
puts $stream [join [lsort $changed] "\n"]
close $stream
global_route -end_incremental
write_db $eco/13_eco1_edit.odb

exit
