source [file join [file dirname [info script]] clock_common.tcl]

if {[catch {

open_design $odb $mode

# TREE
set missing {}
foreach clock $clocks {
    set network [clock_network $clock]
    puts "clock_report: $mode [network_line $clock $network]"
    if {![has_tree $network]} {
        lappend missing $clock
    }
}
if {[llength $missing] > 0} {
    error "no clock tree on [join $missing {, }] in $odb"
}
set parasitics [load_parasitics]
puts "clock_report: $mode parasitics $parasitics"

# LATENCY AND SKEW
# report_clock_latency gives the earliest and latest arrival of the rising edge over
# the clock's sinks, and their difference
foreach corner $corners {
    foreach clock $clocks {
        sta::redirect_string_begin
        report_clock_latency -clocks $clock -scenes $corner -digits 1
        set report [sta::redirect_string_end]
        set section ""
        regexp {rise -> rise\n(.*?)(\n\s*\n|\nfall -> fall|$)} $report -> section
        if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $section -> early late] ||
            ![regexp -line {^\s*(-?[0-9.]+) skew$} $section -> skew]} {
            puts $report
            error "report_clock_latency gave no rising-edge latency for $clock at $corner"
        }
        set late_pin ""
        regexp -line {^\s+-?[0-9.]+ network latency (\S+)$} $section -> late_pin
        puts [format "clock_report: row %s %s %s insertion %.1f to %.1f ps skew %.1f ps latest at %s" \
            $mode $corner $clock $early $late $skew $late_pin]
    }
}

} message]} {
    puts "clock_report: $message"
    puts $::errorInfo
    exit 1
}
