# INPUTS
set odb build/flow/final/tjb.odb
if {[info exists ::env(TJB_CHECK_ODB)]} {
    set odb $::env(TJB_CHECK_ODB)
}
set mode func
if {[info exists ::env(TJB_MODE)]} {
    set mode $::env(TJB_MODE)
}
set corners {slow fast}
set clocks {clk ring_clk}
# A built tree ends in leaf nets of a few dozen clock pins, while an unbuilt clock net
# drives thousands
set leaf_limit 64

# DESIGN, LIBRARIES AND MODE
# The libraries are read as the flow reads them, one Liberty set a corner
proc open_design {odb mode} {
    if {![file exists $odb]} {
        error "no database $odb"
    }
    set ::env(TJB_VARS) [file normalize build/flow/objects/vars.tcl]
    set ::env(TJB_BUILD) [file normalize build/flow]
    # setup.tcl takes its thread count from NUM_CORES, which the flow sets higher
    set ::env(NUM_CORES) 3
    if {[info exists ::env(TJB_CHECK_THREADS)]} {
        set ::env(NUM_CORES) $::env(TJB_CHECK_THREADS)
    }
    uplevel #0 source flow/setup.tcl
    read_db $odb
    set ::clock_tree_built 1
    set sdc constraints/tjb_$mode.sdc
    if {[info exists ::env(TJB_SDC_DIR)]} {
        set sdc $::env(TJB_SDC_DIR)/tjb_$mode.sdc
    }
    read_sdc $sdc
}

proc load_parasitics {} {
    set spefs {}
    foreach corner {slow fast} {
        set key TJB_SPEF_[string toupper $corner]
        if {[info exists ::env($key)] && $::env($key) ne ""} {
            dict set spefs $corner $::env($key)
        }
    }
    if {[dict size $spefs] == 2} {
        dict for {corner file} $spefs {
            read_spef -corner $corner $file
        }
        return "extracted ([file tail [dict get $spefs slow]], [file tail [dict get $spefs fast]])"
    }
    if {[dict size $spefs] == 1} {
        error "a SPEF is given for one corner only"
    }
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    return "estimated from placement"
}

# CLOCK NETWORK
# The network of a clock port is followed through buffers, inverters and clock gates.
# Any other cell that the clock reaches is a sink, which covers registers and macros
# but also a clock mux, beyond which the walk does not go.
proc pass_kind {cell_name} {
    if {[regexp {^(BUF|HB[0-9])} $cell_name]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $cell_name]} {
        return inverter
    }
    if {[regexp {^ICG} $cell_name]} {
        return gate
    }
    return ""
}

proc clock_network {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no connected port $port_name"
    }
    set network [dict create buffers 0 gates 0 sinks 0 largest 0 pins {} sink_pins {}]
    set frontier [get_nets [[$bterm getNet] getName]]
    set seen {}
    while {[llength $frontier] > 0} {
        set frontier [lassign $frontier net]
        # A tree cell whose output drives nothing gives no net
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set direct 0
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set kind [pass_kind [get_property $cell ref_name]]
            set pin_name [get_property $pin lib_pin_name]
            if {($kind in {buffer inverter} && $pin_name eq "A") || ($kind eq "gate" && $pin_name eq "CLK")} {
                dict incr network [expr {$kind eq "gate" ? "gates" : "buffers"}]
                set output [get_pins -of_objects $cell -filter "direction == output"]
                dict lappend network pins $pin $output
                lappend frontier {*}[get_nets -quiet -of_objects $output]
                continue
            }
            incr direct
            dict incr network sinks
            dict lappend network pins $pin
            dict lappend network sink_pins $pin
        }
        if {$direct > [dict get $network largest]} {
            dict set network largest $direct
        }
    }
    return $network
}

proc has_tree {network} {
    global leaf_limit
    return [expr {[dict get $network buffers] > 0 && [dict get $network largest] <= $leaf_limit}]
}

proc network_line {clock network} {
    return [format "%s: %d sinks, %d buffers and inverters, %d clock gates, at most %d sinks on one net" \
        $clock [dict get $network sinks] [dict get $network buffers] [dict get $network gates] [dict get $network largest]]
}
