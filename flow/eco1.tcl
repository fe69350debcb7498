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
# Only the changed nets are routed, and every other net keeps its wires. The router's
# repair rips up any loaded net that meets a marker, and a route of the loaded block
# stops with DRT-1231 where a tile's edge falls between a pin's wire joint and its access
# points (run 14). The changed nets are therefore routed in a scratch block read from
# the edited block's DEF, in which the router's own incremental mode keeps every net
# that has wires and routes only the nets without them, and the router stops after
# those incremental passes, before any repair pass could rip up a loaded net. The nets
# with a pin joint on a tile edge of those passes are held as special wires instead,
# so that no tile meets such a joint. The routed wires are written into the edited
# block and the router's checker reads it afresh. The nets that a marker names, routed
# or loaded, lose their wires and are routed again in the next round, while every other
# net keeps the wires that it has, for at most six rounds.

# Wires as lists of the decoder's operations, net by net
proc wire_operations {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set operations {}
    set x 0
    set y 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch $opcode \
            $odb::dbWireDecoder_PATH {
                lappend operations [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_JUNCTION {
                lappend operations [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_SHORT {
                lappend operations [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_VWIRE {
                lappend operations [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_POINT {
                lassign [$decoder getPoint] x y
                lappend operations [list point [$decoder getJunctionId] $x $y]
            } $odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint_ext] x y extension
                lappend operations [list point_ext [$decoder getJunctionId] $x $y $extension]
            } $odb::dbWireDecoder_VIA {
                lappend operations [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend operations [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
            } $odb::dbWireDecoder_RECT {
                lappend operations [list rect]
            } $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend operations [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } $odb::dbWireDecoder_BTERM {
                lappend operations [list bterm [[$decoder getBTerm] getName]]
            } $odb::dbWireDecoder_RULE {
                lappend operations [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
            } default {
                error "ECO1: opcode $opcode on [$net getName] is not handled"
            }
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] && [$decoder getColor] ne "NULL"} {
            error "ECO1: [$net getName] has a coloured shape"
        }
    }
    return $operations
}

# The decoder can't return a patch's offsets, so they are read from the DEF, where the
# patches of each net come in the decoder's order. Only the nets in patch_nets are read.
proc fill_patches {net_name operations file} {
    global def_patches patch_nets
    if {![info exists def_patches]} {
        set def_patches {}
        set stream [open $file]
        set in_nets 0
        set name ""
        while {[gets $stream line] >= 0} {
            if {[string match "NETS *" $line]} {
                set in_nets 1
            } elseif {[string match "END NETS*" $line]} {
                break
            } elseif {$in_nets} {
                regexp {^\s*- (\S+)} $line match name
                if {![dict exists $patch_nets $name]} {
                    continue
                }
                foreach {match x0 y0 x1 y1} [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
                    dict lappend def_patches $name [list rect $x0 $y0 $x1 $y1]
                }
            }
        }
        close $stream
    }
    set patches {}
    if {[dict exists $def_patches $net_name]} {
        set patches [dict get $def_patches $net_name]
    }
    set filled {}
    set index 0
    foreach operation $operations {
        if {$operation eq "rect"} {
            if {$index >= [llength $patches]} {
                error "ECO1: the DEF has fewer patches of $net_name than its wire"
            }
            set operation [lindex $patches $index]
            incr index
        }
        lappend filled $operation
    }
    if {$index != [llength $patches]} {
        error "ECO1: the DEF has more patches of $net_name than its wire"
    }
    return $filled
}

# The wires are written again into a block whose ids differ, so instance pins, vias and
# junctions are found by name and by the order of the points
proc write_wire {net operations} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions {}
    set count [llength $operations]
    for {set index 0} {$index < $count} {incr index} {
        set operation [lindex $operations $index]
        set rule ""
        set next [lindex $operations $index+1]
        if {[lindex $next 0] eq "rule"} {
            set rule [$block findNonDefaultRule [lindex $next 1]]
            if {$rule eq "NULL"} {
                error "ECO1: rule [lindex $next 1] of [$net getName] is not in the block"
            }
        }
        switch [lindex $operation 0] {
            path {
                lassign $operation kind layer type
                set layer [$tech findLayer $layer]
                if {$rule eq ""} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type [$rule getLayerRule $layer]
                }
            }
            junction {
                lassign $operation kind junction layer type
                if {$rule eq ""} {
                    $encoder newPath [dict get $junctions $junction] $type
                } else {
                    $encoder newPath [dict get $junctions $junction] $type [$rule getLayerRule [$tech findLayer $layer]]
                }
            }
            short {
                lassign $operation kind junction layer type
                $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
            }
            vwire {
                lassign $operation kind junction layer type
                $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type
            }
            point {
                lassign $operation kind junction x y
                dict set junctions $junction [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $operation kind junction x y extension
                dict set junctions $junction [$encoder addPoint $x $y $extension]
            }
            via {
                lassign $operation kind junction name
                set via [$block findVia $name]
                if {$via eq "NULL"} {
                    error "ECO1: via $name of [$net getName] is not in the block"
                }
                dict set junctions $junction [$encoder addVia $via]
            }
            tech_via {
                lassign $operation kind junction name
                set via [$tech findVia $name]
                if {$via eq "NULL"} {
                    error "ECO1: via $name of [$net getName] is not in the technology"
                }
                dict set junctions $junction [$encoder addTechVia $via]
            }
            rect {
                $encoder addRect {*}[lrange $operation 1 end]
            }
            iterm {
                lassign $operation kind inst_name mterm_name
                $encoder addITerm [[$block findInst $inst_name] findITerm $mterm_name]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $operation 1]]
            }
            rule { }
        }
    }
    $encoder end
}

# Nets to route lose their wires, and the nets with a joint on a tile edge become special,
# with their shapes as special wires. Every other net keeps its wires as they are.
proc hold_wires {free special} {
    set block [ord::get_db_block]
    set held 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        if {[dict exists $free [$net getName]]} {
            odb::dbWire_destroy $wire
            continue
        }
        if {![dict exists $special [$net getName]]} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    return $held
}

# Markers of the router's report, as boxes in database units with the nets they name
proc read_markers {file} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set markers {}
    set nets {}
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {[string match "*srcs:*" $line]} {
            set nets [regexp -all -inline {net:(\S+)} $line]
            set nets [lmap {match name} $nets {set name}]
        } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line match x0 y0 x1 y1]} {
            lappend markers [list [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
                [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] $nets]
        }
    }
    close $stream
    return $markers
}

proc read_names {file} {
    set names {}
    if {[file exists $file]} {
        set stream [open $file]
        foreach name [split [read $stream] "\n"] {
            if {$name ne ""} {
                dict set names $name 1
            }
        }
        close $stream
    }
    return $names
}

# CHECK
# The router keeps the block that it read first, so each check runs in a process of
# its own. A check of the whole die took over 18 GB, so only the boxes around the
# changed nets are checked, piece by piece, and the global routes are dropped first.
if {[info exists ::env(TJB_ECO1_CHECK_ODB)]} {
    read_db $::env(TJB_ECO1_CHECK_ODB)
    foreach net [[ord::get_db_block] getNets] {
        $net clearGuides
    }
    set_routing_layers -signal M2-M7 -clock M4-M7
    set report [open $::env(TJB_ECO1_CHECK_REPORT) w]
    set index 0
    foreach box $::env(TJB_ECO1_CHECK_BOXES) {
        set part $::env(TJB_ECO1_CHECK_REPORT).$index
        drt::check_drc_cmd $part {*}$box ""
        set stream [open $part]
        puts -nonewline $report [read $stream]
        close $stream
        file delete $part
        incr index
    }
    close $report
    exit
}
proc check_block {odb report boxes} {
    global script
    write_db $odb
    if {[catch {exec env TJB_ECO1_CHECK_ODB=$odb TJB_ECO1_CHECK_REPORT=$report TJB_ECO1_CHECK_BOXES=$boxes \
            openroad -no_init -threads $::env(NUM_CORES) -exit $script >& [file rootname $report].log} message]} {
        error "ECO1: the check of $odb failed (see [file rootname $report].log)"
    }
    file delete $odb
    return [read_markers $report]
}

# Boxes of the changed nets' pins, 3 um wider on each side, merged where they overlap
proc check_boxes {names} {
    set block [ord::get_db_block]
    set margin [expr {3 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach name $names {
        set net [$block findNet $name]
        set box ""
        foreach iterm [$net getITerms] {
            set inst_box [[$iterm getInst] getBBox]
            set pin [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
            if {$box eq ""} {
                set box $pin
            } else {
                set box [list [expr {min([lindex $box 0], [lindex $pin 0])}] [expr {min([lindex $box 1], [lindex $pin 1])}] \
                    [expr {max([lindex $box 2], [lindex $pin 2])}] [expr {max([lindex $box 3], [lindex $pin 3])}]]
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found && $box ne ""} {
                set box [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
                    [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]
            }
        }
        lassign $box x0 y0 x1 y1
        lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    set merged 1
    while {$merged} {
        set merged 0
        set result {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set joined 0
            for {set index 0} {$index < [llength $result]} {incr index} {
                lassign [lindex $result $index] u0 v0 u1 v1
                if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
                    lset result $index [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
                    set joined 1
                    set merged 1
                    break
                }
            }
            if {!$joined} {
                lappend result $box
            }
        }
        set boxes $result
    }
    # Pieces of at most 20 um a side keep the checker's memory small
    set die [$block getDieArea]
    set step [expr {20 * [$block getDbUnitsPerMicron]}]
    set pieces {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, [$die xMin])}]
        set y0 [expr {max($y0, [$die yMin])}]
        set x1 [expr {min($x1, [$die xMax])}]
        set y1 [expr {min($y1, [$die yMax])}]
        for {set x $x0} {$x < $x1} {incr x $step} {
            for {set y $y0} {$y < $y1} {incr y $step} {
                lappend pieces [list $x $y [expr {min($x + $step, $x1)}] [expr {min($y + $step, $y1)}]]
            }
        }
    }
    return $pieces
}

# SCRATCH ROUTE
# The scratch block holds the edited block's DEF as the round found it. The nets to route
# lose their wires, the joint nets are held as special wires, and the router's
# incremental passes route the nets without wires around the rest.
proc wire_key {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? "" : [$wire count]}]
}
if {[info exists ::env(TJB_ECO1_SCRATCH_DEF)]} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $::env(TJB_ECO1_SCRATCH_DEF)
    set block [ord::get_db_block]
    set free [read_names $::env(TJB_ECO1_FREE)]
    set held [hold_wires $free [read_names $::env(TJB_ECO1_SPECIAL)]]
    set kept {}
    set route {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            dict set kept [$net getName] [wire_key $net]
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            if {![dict exists $free [$net getName]]} {
                error "ECO1: [$net getName] has no wires but is not among the nets to route"
            }
            lappend route [$net getName]
        }
    }
    puts "ECO1 scratch: $held nets held as special wires, [dict size $kept] keep their wires, [llength $route] nets to route"

    # The edited block's global routes, whose clock nets keep to M4-M7, guide the route
    set guides {}
    set stream [open $::env(TJB_ECO1_GUIDES)]
    while {[gets $stream line] >= 0} {
        dict set guides [lindex $line 0] [lindex $line 1]
    }
    close $stream
    set tech [[ord::get_db] getTech]
    set count 0
    foreach name $route {
        if {![dict exists $guides $name]} {
            error "ECO1: $name has no global route"
        }
        set net [$block findNet $name]
        foreach guide [dict get $guides $name] {
            lassign $guide layer via_layer x0 y0 x1 y1 congested
            set rect [odb::Rect]
            $rect init $x0 $y0 $x1 $y1
            set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
            odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $rect $congested
            incr count
        }
    }
    puts "ECO1 scratch: $count guides"
    set_routing_layers -signal M2-M7 -clock M4-M7
    # With wires in the block the router's first three passes are incremental: they route
    # only the nets without wires. Its repair passes would rip up loaded nets, so the
    # route ends after the third pass.
    detailed_route -output_drc $::env(TJB_ECO1_SCRATCH_DRC) -droute_end_iter 2 -verbose 1
    set count [detailed_route_num_drvs]
    puts "ECO1 scratch: $count markers"
    set stream [open $::env(TJB_ECO1_SCRATCH_MARKERS) w]
    if {$count > 0} {
        puts $stream [read_markers $::env(TJB_ECO1_SCRATCH_DRC)]
    }
    close $stream

    # The kept nets must come out of the route as they went in
    set touched {}
    dict for {name key} $kept {
        if {[wire_key [$block findNet $name]] ne $key} {
            lappend touched $name
        }
    }
    if {[llength $touched] > 0} {
        error "ECO1: the scratch route changed the wires of [llength $touched] kept nets: [lrange $touched 0 9]"
    }

    # Wires of the routed nets
    set def [file rootname $::env(TJB_ECO1_WIRES)].def
    write_def $def
    set patch_nets {}
    foreach name $route {
        dict set patch_nets $name 1
    }
    set stream [open $::env(TJB_ECO1_WIRES) w]
    foreach name $route {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} {
            error "ECO1: the scratch route left $name without wires"
        }
        puts $stream [list $name [fill_patches $name [wire_operations $net] $def]]
    }
    close $stream
    exit
}

# Joint nets: a tile of the router's incremental passes (7 gcells from offsets 0, -2 and
# -5) takes every pin that a wire of its net meets inside it, with only the pin's access
# points inside the tile. A net whose M2 wire meets a pin's M2 shape in a tile that holds
# none of the pin's access points would stop the route with DRT-1231 (run 14).
# A point of a master, placed with its instance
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
        default { error "ECO1: [$inst getName] has orientation [$inst getOrient]" }
    }
    return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]]
}
proc joint_nets {} {
    set block [ord::get_db_block]
    set gcell_grid [$block getGCellGrid]
    if {$gcell_grid eq "NULL"} {
        error "ECO1: the database has no gcell grid"
    }
    set grid {}
    foreach lines [list [$gcell_grid getGridX] [$gcell_grid getGridY]] {
        set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
        for {set index 2} {$index < [llength $lines] - 1} {incr index} {
            if {[lindex $lines $index] - [lindex $lines $index-1] != $step} {
                error "ECO1: the gcell grid is not uniform"
            }
        }
        lappend grid [lindex $lines 0] $step
    }
    lassign $grid x0 dx y0 dy
    set shapes {}
    set joints 0
    set found {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        # The pins' M2 shapes, placed
        set pins {}
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            set key [[$mterm getMaster] getName]/[$mterm getName]
            if {![dict exists $shapes $key]} {
                set rects {}
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        set layer [$box getTechLayer]
                        if {$layer ne "NULL" && [$layer getName] eq "M2"} {
                            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                    }
                }
                dict set shapes $key $rects
            }
            set rects [dict get $shapes $key]
            if {$rects eq ""} {
                continue
            }
            foreach rect $rects {
                lassign $rect rx0 ry0 rx1 ry1
                lassign [placed [$iterm getInst] $rx0 $ry0] ax ay
                lassign [placed [$iterm getInst] $rx1 $ry1] bx by
                lappend pins [list $iterm [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
            }
        }
        if {$pins eq ""} {
            continue
        }
        set wires {}
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} {
                    lappend wires [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach pin $pins {
            lassign $pin iterm px0 py0 px1 py1
            set points {}
            foreach point [$iterm getPrefAccessPoints] {
                lassign [placed [$iterm getInst] {*}[$point getPoint]] x y
                lappend points [list [expr {($x - $x0) / $dx}] [expr {($y - $y0) / $dy}]]
            }
            foreach rect $wires {
                lassign $rect wx0 wy0 wx1 wy1
                if {$wx1 <= $px0 || $wx0 >= $px1 || $wy1 <= $py0 || $wy0 >= $py1} {
                    continue
                }
                set gx0 [expr {(max($wx0, $px0) - $x0) / $dx}]
                set gy0 [expr {(max($wy0, $py0) - $y0) / $dy}]
                set gx1 [expr {(min($wx1, $px1) - 1 - $x0) / $dx}]
                set gy1 [expr {(min($wy1, $py1) - 1 - $y0) / $dy}]
                set apart 0
                foreach offset {0 -2 -5} {
                    set served {}
                    foreach point $points {
                        lassign $point gx gy
                        dict set served [list [expr {($gx - $offset) / 7}] [expr {($gy - $offset) / 7}]] 1
                    }
                    for {set tx [expr {($gx0 - $offset) / 7}]} {$tx <= ($gx1 - $offset) / 7} {incr tx} {
                        for {set ty [expr {($gy0 - $offset) / 7}]} {$ty <= ($gy1 - $offset) / 7} {incr ty} {
                            if {![dict exists $served [list $tx $ty]]} {
                                set apart 1
                            }
                        }
                    }
                }
                if {$apart} {
                    incr joints
                    dict set found [$net getName] 1
                }
            }
        }
    }
    puts "ECO1: $joints pin joints on tile edges of the incremental passes, on [dict size $found] nets"
    return [dict keys $found]
}

# ROUTE PROCESS
if {[info exists ::env(TJB_ECO1_ROUTE_ODB)]} {
    open_database $::env(TJB_ECO1_ROUTE_ODB)
    set block [ord::get_db_block]
    set_routing_layers -signal M2-M7 -clock M4-M7
    set start [clock seconds]

    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend changed [$net getName]
        }
    }
    puts "ECO1: [llength $changed] nets to route"
    set stream [open $eco/14_eco1_guides.txt w]
    foreach net [$block getNets] {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via_layer [$guide getViaLayer]
            lappend guides [list [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
        if {[llength $guides] > 0} {
            puts $stream [list [$net getName] $guides]
        }
    }
    close $stream
    set special {}
    foreach name [joint_nets] {
        dict set special $name 1
    }

    # The checker's markers before the route are the release's, among them the false
    # markers that it reports at its own tile edges
    set boxes [check_boxes $changed]
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0) / pow([$block getDbUnitsPerMicron], 2)}]
    }
    puts [format "ECO1: %d pieces to check, %.0f um2" [llength $boxes] $area]
    set before {}
    foreach marker [check_block $eco/14_eco1_check.odb $eco/reports/14_eco1_check_before.rpt $boxes] {
        dict set before $marker 1
    }
    puts "ECO1: [dict size $before] markers of the checker before the route"

    set free {}
    foreach name $changed {
        dict set free $name 1
    }
    set routed {}
    set clean 0
    set retries 0
    for {set round 1} {$round <= 6 && !$clean} {incr round} {
        set def $eco/14_eco1_round.def
        write_def $def
        foreach {file names} [list $eco/14_eco1_free.txt $free $eco/14_eco1_special.txt $special] {
            set stream [open $file w]
            puts $stream [join [dict keys $names] "\n"]
            close $stream
        }
        set log $eco/logs/14_eco1_scratch_$round.log
        if {[catch {exec env TJB_ECO1_SCRATCH_DEF=$def TJB_ECO1_GUIDES=$eco/14_eco1_guides.txt \
                TJB_ECO1_FREE=$eco/14_eco1_free.txt TJB_ECO1_SPECIAL=$eco/14_eco1_special.txt \
                TJB_ECO1_WIRES=$eco/14_eco1_wires_$round.tcl TJB_ECO1_SCRATCH_DRC=$eco/reports/14_eco1_scratch_$round.rpt \
                TJB_ECO1_SCRATCH_MARKERS=$eco/14_eco1_scratch_markers_$round.txt \
                openroad -no_init -threads $::env(NUM_CORES) -exit $script >& $log} message]} {
            # A pin joint that the search did not find stops the route with DRT-1231; its
            # net is held as special wires and the round starts again, at most five times
            set stream [open $log]
            set text [read $stream]
            close $stream
            set name ""
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text match pin]} {
                set slash [string last / $pin]
                foreach inst_name [list [string range $pin 0 $slash-1] [string map {\\ ""} [string range $pin 0 $slash-1]]] {
                    set inst [$block findInst $inst_name]
                    if {$inst ne "NULL" && [$inst findITerm [string range $pin $slash+1 end]] ne "NULL"} {
                        set name [[[$inst findITerm [string range $pin $slash+1 end]] getNet] getName]
                        break
                    }
                }
            }
            if {$retries < 5 && $name ne ""} {
                puts "ECO1 round $round: DRT-1231 on $pin, so $name is held as special wires and the round starts again"
                dict set special $name 1
                incr retries
                incr round -1
                continue
            }
            error "ECO1: scratch route $round failed (see $log)"
        }
        set stream [open $log]
        foreach line [split [read $stream] "\n"] {
            if {[regexp {^ECO1|DRT-0199|elapsed time = .*peak} $line]} {
                puts "scratch $round: $line"
            }
        }
        close $stream

        # Wires into the edited block
        set count 0
        set stream [open $eco/14_eco1_wires_$round.tcl]
        while {[gets $stream line] >= 0} {
            lassign $line name operations
            write_wire [$block findNet $name] $operations
            dict set routed $name 1
            incr count
        }
        close $stream

        # Markers: the router's own, and the checker's new ones. Every net that one names
        # is routed again in the next round.
        set stream [open $eco/14_eco1_scratch_markers_$round.txt]
        set markers [read $stream]
        close $stream
        set scratch_count [llength $markers]
        foreach marker [check_block $eco/14_eco1_check.odb $eco/reports/14_eco1_check_$round.rpt $boxes] {
            if {![dict exists $before $marker]} {
                lappend markers $marker
            }
        }
        set free {}
        foreach marker $markers {
            foreach name [lindex $marker 4] {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    dict set free $name 1
                }
            }
        }
        puts "ECO1 round $round: $count nets routed, [llength $markers] markers ($scratch_count of the router, [expr {[llength $markers] - $scratch_count}] new ones of the checker), [dict size $free] nets named by them"
        if {[llength $markers] == 0} {
            set clean 1
        } elseif {[dict size $free] == 0} {
            error "ECO1: markers that name no net to route (see $eco/reports/14_eco1_check_$round.rpt)"
        }
        foreach name [dict keys $free] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    if {!$clean} {
        error "ECO1: markers left after six rounds (see $eco/reports/14_eco1_check_[expr {$round - 1}].rpt)"
    }
    file delete $eco/14_eco1_round.def
    puts "ECO1 route: [dict size $routed] nets routed again, [llength $changed] of them changed, [expr {[clock seconds] - $start}] s"
    set stream [open $eco/14_eco1_routed_nets.txt w]
    puts $stream [join [lsort [dict keys $routed]] "\n"]
    close $stream

    # A failed block is kept for diagnosis
    global_connect
    if {[catch {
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
        if {[regexp {^ECO1[ :]|^scratch|^\[ERROR|^Error} $line]} {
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
