source [file join [file dirname [info script]] clock_common.tcl]

# CLOCK PATH LIMITS FROM THE SDC
# Each set_max_transition -clock_path is noted as the SDC is read, with its clocks
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_limits
    if {"-clock_path" in $args} {
        set value ""
        foreach arg $args {
            if {[string is double -strict $arg]} {
                set value $arg
            }
        }
        if {$value eq ""} {
            error "set_max_transition $args has no value"
        }
        foreach clock [lindex $args end] {
            dict set clock_limits [get_full_name $clock] $value
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

if {[catch {

open_design $odb $mode
if {[dict size $clock_limits] == 0} {
    puts "clock_slew: $mode sets no clock path limit"
    exit 0
}
dict for {clock limit} $clock_limits {
    puts "clock_slew: $mode limit $limit ps on $clock"
}
set parasitics [load_parasitics]
puts "clock_slew: $mode parasitics $parasitics"

# SLEW AT EVERY TREE PIN
# Both edges, late slews, one corner at a time
foreach clock $clocks {
    set network [clock_network $clock]
    puts "clock_slew: $mode [network_line $clock $network][expr {[has_tree $network] ? {} : {, no clock tree}}]"
    if {![dict exists $clock_limits $clock]} {
        puts "clock_slew: $mode $clock has no limit"
        continue
    }
    set limit [dict get $clock_limits $clock]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set worst 0.0
        set worst_pin ""
        set over 0
        set pins 0
        foreach pin [dict get $network pins] {
            set pin_slew 0.0
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set slew [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 3]]
                    if {![string is double -strict $slew]} {
                        error "no slew at [get_full_name $pin] for $corner"
                    }
                    set pin_slew [expr {max($pin_slew, $slew)}]
                }
            }
            if {$pin_slew > $worst} {
                set worst $pin_slew
                set worst_pin [get_full_name $pin]
            }
            if {$pin_slew > $limit} {
                incr over
                if {$over <= 5} {
                    puts [format "clock_slew: over %s %s %s %s %.1f ps" $mode $corner $clock [get_full_name $pin] $pin_slew]
                }
            }
            incr pins
        }
        puts [format "clock_slew: row %s %s %s %d pins worst %.1f ps limit %s ps over %d at %s" \
            $mode $corner $clock $pins $worst $limit $over $worst_pin]
    }
}

} message]} {
    puts "clock_slew: $message"
    puts [lindex [split $::errorInfo \n] end-2]
    exit 1
}
