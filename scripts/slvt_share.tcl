# INPUTS
# A netlist (.v) is linked against the flow's LEFs
set input build/flow/final/tjb.odb
if {[info exists ::env(TJB_CHECK_INPUT)]} {
    set input $::env(TJB_CHECK_INPUT)
}
set limit 0.25

if {[catch {

if {![file exists $input]} {
    error "no file $input"
}
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    source build/flow/objects/vars.tcl
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_verilog $input
    link_design tjb
}
set block [ord::get_db_block]

# COUNT
# Macros and cells without a signal pin (taps, fillers, decaps) are not counted
set cells 0
set slvt 0
set physical 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        incr physical
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    error "no standard cells in $input"
}
set share [expr {double($slvt) / $cells}]
puts [format "slvt_share: %d SLVT of %d standard cells, %d macros and %d cells without a signal pin not counted" \
    $slvt $cells $macros $physical]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "CHECK slvt_share: %s %.2f%% SLVT (%d of %d cells, limit %.0f%%) in %s" $verdict \
    [expr {100 * $share}] $slvt $cells [expr {100 * $limit}] $input]
if {$verdict ne "PASS"} {
    exit 1
}

} message]} {
    puts "CHECK slvt_share: FAIL $message"
    exit 1
}
