source [file join [file dirname [info script]] setup.tcl]
open_database $build/6_gpl.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK OF EACH SCAN FLOP
# The clock pin is followed back through clock gates and buffers to its port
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

set flops {clk {} ring_clk {}}
set followers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source ni {clk ring_clk}} {
        error "[$inst getName] is clocked from '$source'"
    }
    set name [$inst getName]
    # A synchronizer's second stage rides right behind its first, so a chain never ends
    # on meta_q and meta_q feeds nothing but its own next stage
    if {[regexp {^(.*\.)sync_q(\$.*)?$} $name -> prefix]} {
        continue
    }
    if {[regexp {^(.*\.)meta_q(\$.*)?$} $name -> prefix]} {
        set second {}
        foreach candidate [$block getInsts] {
            if {[string first "${prefix}sync_q" [$candidate getName]] == 0} {
                set second $candidate
            }
        }
        if {$second eq ""} {
            error "$name has no second stage"
        }
        dict set followers $name $second
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend flops $source [list $inst $x $y]
}

# CHAIN ORDER
# Chains 0 to 6 split the clk flops into bands of equal count from south to north, and
# chain 7 takes every ring_clk flop in one band. Each chain runs east along the lower
# half of its band and back west along the upper half, so both ends come back to the
# scan pins on the west edge.
proc serpentine {members} {
    set members [lsort -real -index 2 $members]
    set half [expr {[llength $members] / 2}]
    set out [lsort -real -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set back [lsort -real -decreasing -index 1 [lrange $members $half end]]
    return [concat $out $back]
}

set core_flops [lsort -real -index 2 [dict get $flops clk]]
set chains {}
set core_chains 7
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine [dict get $flops ring_clk]]

# STITCHING
# SDFH has only QN, so every stage inverts the shifted data
set table [open $build/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tclock"
set scan_out_nets {}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
    set order {}
    foreach member [lindex $chains $chain] {
        set inst [lindex $member 0]
        lappend order $inst
        if {[dict exists $followers [$inst getName]]} {
            lappend order [dict get $followers [$inst getName]]
        }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set position 0
    foreach inst $order {
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        puts $table "$chain\t$position\t[$inst getName]\t$clock"
        incr position
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL"} {
        lappend scan_out_nets $tie_net
    }
    set tail [lindex $order end]
    puts [format "chain %d on %s: %d flops, %s to %s" $chain $clock [llength $order] \
        [[lindex $order 0] getName] [$tail getName]]
}
close $table

# The scan outputs were tied low in the RTL. Their drivers, buffers and ties, are
# removed back to the first cell that still has another load.
set pending [lsort -unique $scan_out_nets]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
        continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    puts "removing [$driver getName] ([[$driver getMaster] getName]), left without a load"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

read_constraints constraints/tjb_func.sdc
check_constrained

write_db $build/7_scan_stitch.odb
