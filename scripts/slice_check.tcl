# INPUTS
set odb build/flow/final/tjb.odb
if {[info exists ::env(TJB_CHECK_ODB)]} {
    set odb $::env(TJB_CHECK_ODB)
}
set sites build/flow/slice_sites.tsv
if {[info exists ::env(TJB_SLICE_SITES)]} {
    set sites $::env(TJB_SLICE_SITES)
}
set radius 2.0
set target 0.95

if {[catch {

foreach file [list $odb $sites] {
    if {![file exists $file]} {
        error "no file $file"
    }
}
read_db $odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SITE TABLE
set table [open $sites]
set header [split [gets $table] \t]
set expected {instance unit lane group stage bit x_um y_um}
if {$header ne $expected} {
    error "$sites has the header {$header}, not {$expected}"
}
set rows {}
set line_number 1
while {[gets $table line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 6]] || ![string is double -strict [lindex $fields 7]]} {
        close $table
        error "$sites line $line_number does not parse"
    }
    lappend rows $fields
}
close $table
if {[llength $rows] == 0} {
    error "$sites lists no registers"
}

# DISTANCES
# A register counts as on its site when its origin lies within the radius of the
# site's origin. A register that is gone counts as off.
set near 0
set missing 0
set statuses {}
set worst 0.0
set by_unit {}
foreach row $rows {
    lassign $row name unit lane group stage bit x y
    if {![dict exists $by_unit $unit]} {
        dict set by_unit $unit [list 0 0]
    }
    set inst [$block findInst $name]
    lassign [dict get $by_unit $unit] unit_near unit_total
    incr unit_total
    if {$inst eq "NULL"} {
        incr missing
        if {$missing <= 5} {
            puts "slice_check: $name is not in the database"
        }
        dict set by_unit $unit [list $unit_near $unit_total]
        continue
    }
    dict incr statuses [$inst getPlacementStatus]
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {hypot($inst_x / double($dbu) - $x, $inst_y / double($dbu) - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance <= $radius} {
        incr near
        incr unit_near
    }
    dict set by_unit $unit [list $unit_near $unit_total]
}
set share [expr {double($near) / [llength $rows]}]
dict for {unit counts} $by_unit {
    lassign $counts unit_near unit_total
    if {$unit_total > 0} {
        puts [format "slice_check: %s %d of %d within %.1f um (%.1f%%)" $unit $unit_near $unit_total $radius \
            [expr {100.0 * $unit_near / $unit_total}]]
    }
}
puts "slice_check: placement status [lsort -stride 2 [dict get $statuses]], $missing missing"
set verdict [expr {$share >= $target ? "PASS" : "FAIL"}]
puts [format "CHECK slice_check: %s %.1f%% of %d lane registers within %.1f um of their sites (target %.0f%%), farthest %.1f um, %d missing, in %s" \
    $verdict [expr {100 * $share}] [llength $rows] $radius [expr {100 * $target}] $worst $missing $odb]
if {$verdict ne "PASS"} {
    exit 1
}

} message]} {
    puts "CHECK slice_check: FAIL $message"
    exit 1
}
