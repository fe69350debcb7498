# STAGE CHECKS
# Each stops the stage with an error, so make fails on it.

# An SDC query that matches nothing warns in OpenSTA and goes on, so any warning fails here
proc read_constraints {file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set report [sta::redirect_string_end]
    puts -nonewline $report
    if {$failed} {
        error "reading $file: $message"
    }
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $report line]} {
        error "$file does not apply cleanly: $line"
    }
}

proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set report [sta::redirect_string_end]
    if {[string trim $report] ne ""} {
        puts $report
        error "check_setup found unconstrained or unclocked timing"
    }
    puts "check_setup is clean"
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL" || [llength [[$block findNet $net] getSWires]] == 0} {
            error "$net has no grid"
        }
        check_power_grid -net $net
    }
}

# Macros must lie inside the L, off the notch and each other, on the manufacturing
# grid, in an orientation that keeps their pins on a vertical edge, and be fixed
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set notch {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
            set notch [list [$point getX] [$point getY] [$die xMax] [$die yMax]]
        }
    }
    set boxes {}
    set bad 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $corners x0 y0 x1 y1
        set faults {}
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
            lappend faults "status [$inst getPlacementStatus]"
        }
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            lappend faults "outside the die"
        }
        if {[llength $notch] && $x1 > [lindex $notch 0] && $y1 > [lindex $notch 1]} {
            lappend faults "in the notch"
        }
        if {$x0 % $grid || $y0 % $grid} {
            lappend faults "off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            lappend faults "orientation [$inst getOrient] turns its pins off a vertical edge"
        }
        dict for {other other_box} $boxes {
            lassign $other_box u0 v0 u1 v1
            if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                lappend faults "overlaps $other"
            }
        }
        dict set boxes $name $corners
        foreach fault $faults {
            puts "illegal macro $name: $fault"
            incr bad
        }
    }
    if {$bad > 0} {
        error "$bad macro faults"
    }
    puts "[dict size $boxes] macros are legal"
}
