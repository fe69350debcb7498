# INPUTS
set odb build/flow/final/tjb.odb
if {[info exists ::env(TJB_CHECK_ODB)]} {
    set odb $::env(TJB_CHECK_ODB)
}
# The outline was sized for 54% at the floorplan, and cells are only added after it,
# so a lower figure means a larger outline or lost logic
set util_min 0.525
set util_max ""
foreach {key name} {TJB_UTIL_MIN util_min TJB_UTIL_MAX util_max} {
    if {[info exists ::env($key)] && $::env($key) ne ""} {
        set $name $::env($key)
    }
}
set notch_width_share 0.30
set notch_height_share 0.40
set share_tolerance 0.02

if {[catch {

if {![file exists $odb]} {
    error "no database $odb"
}
read_db $odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# OUTLINE
# The die must be the bounding box less one rectangle at its north-east corner
set die [$block getDieArea]
# The polygon is stored closed, with its first point repeated at the end
set polygon [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$polygon size]} {incr index} {
    set point [$polygon get $index]
    lappend points [list [$point getX] [$point getY]]
}
if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
}
set corners [llength $points]
set notch {}
foreach point $points {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        lappend notch $x $y
    }
}
if {$corners != 6 || [llength $notch] != 2} {
    error "the die is not an L ($corners corners, [expr {[llength $notch] / 2}] inner corners)"
}
lassign $notch notch_x notch_y
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set notch_width [expr {([$die xMax] - $notch_x) / double($dbu)}]
set notch_height [expr {([$die yMax] - $notch_y) / double($dbu)}]
set inside 0
foreach point $points {
    if {$point eq [list [$die xMax] $notch_y] || $point eq [list $notch_x [$die yMax]]} {
        incr inside
    }
}
if {$inside != 2} {
    error "the notch is not at the north-east corner"
}
set l_area [expr {$width * $height - $notch_width * $notch_height}]
set outline [format "%.2f x %.2f um box, notch %.2f x %.2f um (%.1f%% x %.1f%%) at the north-east, L %.0f um2" \
    $width $height $notch_width $notch_height [expr {100 * $notch_width / $width}] \
    [expr {100 * $notch_height / $height}] $l_area]
puts "l_utilization: outline $outline"

# AREA
# Fillers and decaps fill free space, so they are left out. Taps count as cells.
set cell_area 0.0
set macro_area 0.0
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        incr left_out
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $l_area}]
puts [format "l_utilization: standard cells %.1f um2, macros %.1f um2, %d fillers and decaps left out" \
    $cell_area $macro_area $left_out]

set faults {}
if {abs($notch_width / $width - $notch_width_share) > $share_tolerance ||
    abs($notch_height / $height - $notch_height_share) > $share_tolerance} {
    lappend faults "notch is not 30% x 40% of the box"
}
set bounds [format "at least %.1f%%" [expr {100 * $util_min}]]
if {$util_max ne ""} {
    append bounds [format ", at most %.1f%%" [expr {100 * $util_max}]]
}
if {$utilization < $util_min || ($util_max ne "" && $utilization > $util_max)} {
    lappend faults "utilization out of bounds"
}
set verdict [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}]
puts [format "CHECK l_utilization: %s %.1f%% of the L (%.0f of %.0f um2, %s)%s, %s, in %s" \
    $verdict [expr {100 * $utilization}] [expr {$cell_area + $macro_area}] $l_area $bounds \
    [expr {[llength $faults] ? ", [join $faults {, }]" : ""}] $outline $odb]
if {$verdict ne "PASS"} {
    exit 1
}

} message]} {
    puts "CHECK l_utilization: FAIL $message in $odb"
    exit 1
}
