source $::env(TJB_VARS)
source [file join [file dirname [info script]] checks.tcl]
set build $::env(TJB_BUILD)
set views $build/views
set corner $::env(TJB_CORNER)
set mode func
if {[info exists ::env(TJB_MODE)]} {
    set mode $::env(TJB_MODE)
}
if {$mode ni {func shift}} {
    error "TJB_MODE must be func or shift, not '$mode'"
}
set suffix [expr {$mode eq "func" ? $corner : "shift_$corner"}]

# LIBRARIES
# One corner a session: with several loaded, write_timing_model gives the fast view
# the slow corner's clock-to-output. The macros have one typical view at every corner.
switch $corner {
    ss { set libraries $::env(SLOW_LIB_FILES) }
    tt { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    ff { set libraries $::env(FAST_LIB_FILES) }
    default { error "TJB_CORNER must be ss, tt or ff, not '$corner'" }
}
define_corners $corner
foreach file $libraries {
    read_liberty -corner $corner $file
}
read_db $build/final/tjb.odb

# PARASITICS
# The platform has one extraction model, so the three SPEF files hold the same values.
# A shift session reads the SPEF that the functional session of its corner wrote.
file mkdir $views
if {$mode eq "func"} {
    source $::env(SET_RC_TCL)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/tjb_$corner.spef
} elseif {![file exists $views/tjb_$corner.spef]} {
    error "$views/tjb_$corner.spef is missing, so the functional session of $corner must run first"
}
read_spef -corner $corner $views/tjb_$corner.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model counts the clock port's driving cell into every arc, so the
# views are made from a copy of the mode's SDC without set_driving_cell. The shift
# copy also leaves out the case analysis on scan_en, which is set at the pins below.
set sdc_copy $views/constraints
file mkdir $sdc_copy
set source [open constraints/tjb_common.sdc]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
    error "constraints/tjb_common.sdc has no set_driving_cell line to leave out"
}
if {$mode eq "shift"} {
    set count [llength $kept]
    set kept [lsearch -all -inline -not -regexp $kept {^\s*set_case_analysis\s.*\[get_ports scan_en\]}]
    if {[llength $kept] != $count - 1} {
        error "constraints/tjb_common.sdc has no single case analysis on scan_en to move"
    }
}
set output [open $sdc_copy/tjb_common_$suffix.sdc w]
puts -nonewline $output [join $kept "\n"]
close $output

set source [open constraints/tjb_$mode.sdc]
set text [read $source]
close $source
if {[regsub {source constraints/tjb_common\.sdc} $text "source $sdc_copy/tjb_common_$suffix.sdc" text] != 1} {
    error "constraints/tjb_$mode.sdc does not source constraints/tjb_common.sdc once"
}
set output [open $sdc_copy/tjb_${mode}_$corner.sdc w]
puts -nonewline $output $text
close $output

# SHIFT-MODE CLOCK GATES
# With SE at 1 the kit's ICG keeps only the falling arc from CLK to GCLK, so the timer
# stops the rising clock at every clock gate and leaves the registers behind them and
# most scan ports unclocked. The shift views hold scan_en at 1 at every other pin its
# buffer tree reaches and leave the clock-gate SE pins free, with their checks off.
if {$mode eq "shift"} {
    set held {0 {} 1 {}}
    set gate_pins {}
    set waiting [list [list [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]] 1]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting item]
        lassign $item net value
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set next [expr {[string match INV* $master] ? !$value : $value}]
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend waiting [list [get_nets -of_objects $output] $next]
                }
            } elseif {[string match ICG* $master]} {
                lappend gate_pins $pin
            } else {
                dict lappend held $value $pin
            }
        }
    }
    if {![llength $gate_pins] || ![llength [dict get $held 1]]} {
        error "the scan_en tree reaches [llength $gate_pins] clock gates and [llength [dict get $held 1]] pins held at 1"
    }
    foreach value {0 1} {
        if {[llength [dict get $held $value]]} {
            set_case_analysis $value [dict get $held $value]
        }
    }
    set_disable_timing -from CLK -to SE [get_cells -of_objects $gate_pins]
    puts "shift views: scan_en held at 1 on [llength [dict get $held 1]] pins and at 0 on [llength [dict get $held 0]], [llength $gate_pins] clock-gate SE pins free"
}

set ::clock_tree_built 1
read_constraints $sdc_copy/tjb_${mode}_$corner.sdc
set_propagated_clock [all_clocks]

# SLACK WITHOUT PORT DRIVERS
# Kept for the last session, which reads the hand-off SDC back and checks the clocks
set slack [dict create \
    setup_wns [sta::worst_slack -scene $corner -max] setup_tns [sta::total_negative_slack -scene $corner -max] \
    hold_wns [sta::worst_slack -scene $corner -min] hold_tns [sta::total_negative_slack -scene $corner -min]]
set title "$corner corner"
if {$mode eq "shift"} {
    set title "$corner corner, shift mode"
}
puts [format "views, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $title {*}[dict values $slack]]
foreach clock [all_clocks] {
    dict set slack [get_name $clock]_period [get_property $clock period]
}
file mkdir $build/reports
set output [open $build/reports/views_$suffix.txt w]
puts $output $slack
close $output
report_checks -path_delay min -scenes $corner -group_path_count 5 -format end

# HAND-OFF CONSTRAINTS
# Written at the slow corner, where the reference register of the port budgets is
# chosen. The shift file keeps the session's scan_en pins and clock-gate exceptions.
if {$corner eq "ss"} {
    write_sdc -no_timestamp [expr {$mode eq "func" ? "$views/tjb.sdc" : "$views/tjb_shift.sdc"}]
}

# TIMING VIEW
# write_timing_model leaves out the semicolon after the cell area, which the Liberty
# syntax requires. It is added here, and the file is marked as generated.
set view $views/tjb_$suffix.lib
write_timing_model -scene $corner -library_name tjb_$suffix -cell_name tjb $view
set source [open $view]
set text [read $source]
close $source
regsub -line {^([ \t]*area[ \t]*:[ \t]*[-+.0-9eE]+)[ \t]*$} $text {\1;} text
if {[regexp -all -line {^[ \t]*area[ \t]*:[^;\n]*;[ \t]*$} $text] != 1} {
    error "$view does not have exactly one area statement"
}
set output [open $view w]
puts $output "/* Generated by write_timing_model in flow/views_corner.tcl, which adds the semicolon after the cell area */"
puts -nonewline $output $text
close $output
