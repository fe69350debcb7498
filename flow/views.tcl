source $::env(TJB_VARS)
source [file join [file dirname [info script]] checks.tcl]
set build $::env(TJB_BUILD)
set views $build/views
set corners {ss tt ff}
set shift_corners {ss tt ff}

# LIBRARIES AND DATABASE
# The slow corner's, to read the hand-off SDC and SPEF back on the final database
define_corners ss
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner ss $file
}
read_db $build/final/tjb.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set vertices {}
set notch {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    dict set vertices [list [$point getX] [$point getY]] 1
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
        set notch [list [$point getX] [$point getY] [$die xMax] [$die yMax]]
    }
}
if {[dict size $vertices] != 6 || $notch eq ""} {
    error "the final outline is not an L with its notch at the north-east"
}
proc microns {values} {
    global dbu
    lmap value $values {format %.3f [expr {double($value) / $dbu}]}
}
lassign $notch notch_x notch_y
set outline [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
set leg_rects [list \
    [microns [list [$die xMin] [$die yMin] [$die xMax] $notch_y]] \
    [microns [list [$die xMin] $notch_y $notch_x [$die yMax]]]]

# ABSTRACT
# write_abstract_lef obstructs the whole bounding box on every layer in use. The
# notch is cut out of each obstruction again, so the top can place the link-receive
# macro there and route to the track inputs on its inner edge. Pad is dropped, since
# its only shape in the block is the notch keep-out.
set bloated $views/tjb_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set source [open $bloated]
set lines [split [read $source] "\n"]
close $source
file delete $bloated
set abstract {}
set in_obs 0
set layer ""
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        if {$layer eq "Pad"} {
            continue
        }
    } elseif {$in_obs && [regexp {^\s*RECT\s+(.*);} $line -> rect]} {
        if {$layer eq "Pad"} {
            continue
        }
        if {[lmap value $rect {format %.3f $value}] ne $outline} {
            error "the abstract obstructs $rect on $layer, not the bounding box"
        }
        foreach leg $leg_rects {
            lappend abstract "     RECT  $leg ;"
        }
        continue
    }
    lappend abstract $line
}
set output [open $views/tjb.lef w]
puts -nonewline $output [join $abstract "\n"]
close $output

# NETLIST
# Without supply pins, fillers and taps, none of which has a timing model
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views/tjb.v

# CHECKS
# Every view is read back and held to the database. A fault is listed, and the
# stage fails after all checks have run.
set faults {}
set summary {}
proc note {line} {
    global summary
    lappend summary $line
    puts $line
}
proc fault {message} {
    global faults
    lappend faults $message
    note "fault: $message"
}

set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] $bterm
}

# Timing views
# Liberty as write_timing_model writes it: one statement a line, and pins with their
# timing groups and tables
proc read_timing_view {file} {
    set view {pins {}}
    set stack {}
    set number 0
    set source [open $file]
    foreach line [split [read $source] "\n"] {
        incr number
        if {[regexp {^\s*$} $line] || [regexp {^\s*/\*.*\*/\s*$} $line]} {
            continue
        } elseif {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
            lappend stack [list $group $name]
            switch $group {
                library { dict set view library $name }
                cell { dict set view cell $name }
                pin {
                    set pin $name
                    dict set view pins $pin {direction "" clock false arcs {}}
                }
                timing { set arc {related "" type "" tables {}} }
            }
        } elseif {[regexp {^\s*\}\s*$} $line]} {
            if {[lindex $stack end 0] eq "timing"} {
                dict set view pins $pin arcs [concat [dict get $view pins $pin arcs] [list $arc]]
            }
            set stack [lrange $stack 0 end-1]
        } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$} $line -> key value]} {
            set group [lindex $stack end 0]
            if {$group eq "library" && $key in {nom_voltage nom_temperature}} {
                dict set view $key $value
            } elseif {$group eq "pin" && $key in {direction clock}} {
                dict set view pins $pin $key $value
            } elseif {$group eq "timing" && $key eq "related_pin"} {
                dict set arc related $value
            } elseif {$group eq "timing" && $key eq "timing_type"} {
                dict set arc type $value
            }
        } elseif {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> key value]} {
            lassign [lindex $stack end] group table
            if {[lindex $stack end-1 0] eq "timing" && $key in {index_1 values}} {
                dict set arc tables $group $key [split [string map {\" "" " " ""} $value] ,]
            }
        } else {
            close $source
            error "$file line $number is not read: $line"
        }
    }
    close $source
    if {[llength $stack]} {
        error "$file ends inside [lindex $stack end 0]"
    }
    return $view
}

# The larger of the rise and fall value of one arc, at the load for tables
proc arc_value {view pin type load} {
    if {![dict exists $view pins $pin]} {
        error "$pin is missing"
    }
    set found {}
    foreach arc [dict get $view pins $pin arcs] {
        if {[dict get $arc type] ne $type} {
            continue
        }
        foreach {table values} [dict get $arc tables] {
            if {$table ni {cell_rise cell_fall rise_constraint fall_constraint}} {
                continue
            }
            set values [dict get $values values]
            if {[llength $values] == 1} {
                lappend found [lindex $values 0]
                continue
            }
            set loads [dict get [dict get $arc tables] $table index_1]
            if {[llength $loads] != [llength $values] || [llength $loads] < 2} {
                error "$pin has a $table table of [llength $values] values on [llength $loads] loads"
            }
            for {set index 1} {$index < [llength $loads] - 1 && [lindex $loads $index] < $load} {incr index} {}
            set x0 [lindex $loads $index-1]
            set x1 [lindex $loads $index]
            set y0 [lindex $values $index-1]
            set y1 [lindex $values $index]
            lappend found [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
        }
    }
    if {![llength $found]} {
        error "$pin has no $type arc"
    }
    return [tcl::mathfunc::max {*}$found]
}

# Jet bits that the database ties to a constant, as the Makefile lists them for it
if {![info exists ::env(TJB_CONSTANT_JET_BITS)]} {
    error "TJB_CONSTANT_JET_BITS must list the jet_data bits that are constant in this database"
}
set constant_bits $::env(TJB_CONSTANT_JET_BITS)
foreach bit $constant_bits {
    if {![dict exists $ports "jet_data\[$bit\]"]} {
        error "TJB_CONSTANT_JET_BITS names jet_data\[$bit\], which is no port of the block"
    }
}

# Expected clock and arcs at each port in both modes, first match. Every data port is
# registered at its pin. The resets have no hold check (asynchronous assertion), scan_en
# is held by case analysis in each mode, and the constant jet_data bits have no arc.
set port_rules {
    clk                 {}       {min_clock_tree_path max_clock_tree_path}
    ring_clk            {}       {min_clock_tree_path max_clock_tree_path}
    rst_n               clk      {setup_rising}
    ring_rst_n          ring_clk {setup_rising}
    scan_en             {}       {}
    VDD                 {}       {}
    VSS                 {}       {}
    {scan_in\[7\]}      ring_clk {hold_rising setup_rising}
    {scan_in\[*\]}      clk      {hold_rising setup_rising}
    {scan_out\[7\]}     ring_clk {rising_edge}
    {scan_out\[*\]}     clk      {rising_edge}
    trk_*               clk      {hold_rising setup_rising}
    ring_in_*           ring_clk {hold_rising setup_rising}
    ring_out_*          ring_clk {rising_edge}
}
foreach bit $constant_bits {
    lappend port_rules [format {jet_data\[%d\]} $bit] {} {}
}
lappend port_rules jet_* clk {rising_edge}
# The locked port load
set port_load 5.0
set port_figures {
    clk_insertion         clk            max_clock_tree_path
    ring_clk_insertion    ring_clk       max_clock_tree_path
    jet_valid_output      jet_valid      rising_edge
    trk_valid_setup       trk_valid      setup_rising
    trk_valid_hold        trk_valid      hold_rising
    ring_out_valid_output ring_out_valid rising_edge
    ring_in_valid_setup   ring_in_valid  setup_rising
    ring_in_valid_hold    ring_in_valid  hold_rising
}
set timing_views {}
foreach corner $corners {
    lappend timing_views tjb_$corner
}
foreach corner $shift_corners {
    lappend timing_views tjb_shift_$corner
}
set figures {}
foreach library $timing_views {
    if {[catch {read_timing_view $views/$library.lib} view]} {
        fault $view
        continue
    }
    if {[dict get $view library] ne $library || [dict get $view cell] ne "tjb"} {
        fault "$library.lib holds cell '[dict get $view cell]' of library '[dict get $view library]'"
    }
    set pins [dict get $view pins]
    if {[dict size $pins] != [dict size $ports]} {
        fault "$library.lib has [dict size $pins] pins and the block [dict size $ports] ports"
    }
    dict for {name bterm} $ports {
        if {![dict exists $pins $name]} {
            fault "port $name is missing from $library.lib"
            continue
        }
        set direction [dict get $pins $name direction]
        set expected [dict get {INPUT input OUTPUT output INOUT input} [$bterm getIoType]]
        if {$direction ne $expected} {
            fault "pin $name is '$direction' in $library.lib, not $expected"
        }
        set matched 0
        foreach {pattern clock types} $port_rules {
            if {[string match $pattern $name]} {
                set matched 1
                break
            }
        }
        if {!$matched} {
            fault "port $name has no expected arcs"
            continue
        }
        set arcs [dict get $pins $name arcs]
        set found_types [lsort [lmap arc $arcs {dict get $arc type}]]
        set found_clocks [lsort -unique [lmap arc $arcs {dict get $arc related}]]
        if {$found_types ne [lsort $types] || ($clock ne "" && $found_clocks ne $clock)} {
            fault "pin $name has arcs {$found_types} on {$found_clocks} in $library.lib, not {$types} on {$clock}"
        }
        if {$name in {clk ring_clk} && ![dict get $pins $name clock]} {
            fault "pin $name is no clock in $library.lib"
        }
    }

    # Every jet_data bit that is not constant must be timed from clk in each
    # functional view, since the bits that a register drives differ between releases
    if {$library in [lmap corner $corners {string cat tjb_ $corner}]} {
        set timed 0
        set untimed {}
        dict for {name bterm} $ports {
            if {![regexp {^jet_data\[(\d+)\]$} $name -> bit] || $bit in $constant_bits} {
                continue
            }
            set clocked 0
            if {[dict exists $pins $name]} {
                foreach arc [dict get $pins $name arcs] {
                    if {[dict get $arc related] eq "clk" && [dict get $arc type] eq "rising_edge"} {
                        set clocked 1
                    }
                }
            }
            if {$clocked} {
                incr timed
            } else {
                lappend untimed $name
            }
        }
        if {[llength $untimed]} {
            fault "$library.lib has no clk arc at [join [lsort -dictionary $untimed] {, }]"
        } else {
            note "$library.lib: clk arc at $timed jet_data pins, constant bits {$constant_bits}"
        }
    }
    dict set figures $library voltage [dict get $view nom_voltage]
    dict set figures $library temperature [dict get $view nom_temperature]
    foreach {key name type} $port_figures {
        if {[catch {dict set figures $library $key [arc_value $view $name $type $port_load]} message]} {
            fault "$library.lib: $message"
        }
    }
    dict for {name pin} $pins {
        foreach type {rising_edge setup_rising hold_rising} {
            if {$type in [lmap arc [dict get $pin arcs] {dict get $arc type}] &&
                [catch {dict set figures $library $type/$name [arc_value $view $name $type $port_load]} message]} {
                fault "$library.lib: $name: $message"
            }
        }
    }
}

# Each view must come from its own corner. A sum of delays (clock insertion, clock to
# output) is largest at SS and smallest at FF, and so are the setup and hold of the
# track input register, whose clock path is longer than its data path. The checks at
# other inputs are a data delay less a clock delay of about the same length, so they
# have no corner order and must only differ between corners.
proc corner_problem {key values} {
    set delay_sum [expr {[string match *insertion $key] || [string match *_output $key] ||
                         [string match rising_edge/* $key] || $key in {trk_valid_setup trk_valid_hold}}]
    foreach slower [lrange $values 0 end-1] faster [lrange $values 1 end] {
        if {$key eq "voltage"} {
            set ordered [expr {$slower < $faster}]
        } elseif {$key eq "temperature"} {
            set ordered [expr {$slower > $faster}]
        } elseif {$delay_sum} {
            set ordered [expr {$slower * $faster > 0 && abs($slower) > abs($faster)}]
        } else {
            set ordered 1
        }
        if {!$ordered} {
            return "out of order"
        }
    }
    if {$key ni {voltage temperature} && !$delay_sum} {
        for {set first 0} {$first < [llength $values]} {incr first} {
            for {set second [expr {$first + 1}]} {$second < [llength $values]} {incr second} {
                if {abs([lindex $values $first] - [lindex $values $second]) <= 0.01} {
                    return "the same at two corners"
                }
            }
        }
    }
    return ""
}

note [format "%-22s %10s %10s %10s" "view figure (ps, V, C)" ss tt ff]
set keys {voltage temperature}
foreach {key name type} $port_figures {
    lappend keys $key
}
foreach corner $corners {
    if {![dict exists $figures tjb_$corner]} {
        fault "the corner order is not checked without tjb_$corner.lib"
        set keys {}
        break
    }
    foreach key [dict keys [dict get $figures tjb_$corner]] {
        if {$key ni $keys} {
            lappend keys $key
        }
    }
}
set complete {}
foreach key $keys {
    if {![dict exists $figures tjb_ss $key] || ![dict exists $figures tjb_tt $key] || ![dict exists $figures tjb_ff $key]} {
        fault "$key is not in every timing view"
        continue
    }
    lappend complete $key
    lassign [lmap corner $corners {dict get $figures tjb_$corner $key}] slow typical fast
    if {![string match */* $key]} {
        note [format "%-22s %10.2f %10.2f %10.2f" $key $slow $typical $fast]
    }
    set problem [corner_problem $key [list $slow $typical $fast]]
    if {$problem ne ""} {
        fault [format "%s is %.2f at SS, %.2f at TT and %.2f at FF, %s" $key $slow $typical $fast $problem]
    }
}
foreach type {rising_edge setup_rising hold_rising} {
    set keys [lsearch -all -inline $complete $type/*]
    if {![llength $keys]} {
        continue
    }
    set spread {}
    foreach corner $corners {
        set values [lmap key $keys {dict get $figures tjb_$corner $key}]
        lappend spread [format "%s %.1f to %.1f" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    note "$type over [llength $keys] pins: [join $spread {, }] ps"
}

# Shift views
# Both clocks must have run at 5 ns in the shift sessions. The figures of the shift
# views follow the corner rules above, and the scan ports are listed for the
# integration notes.
foreach corner $shift_corners {
    set file $build/reports/views_shift_$corner.txt
    if {![file exists $file]} {
        fault "the $corner shift session left no report"
        continue
    }
    set source [open $file]
    set session [read $source]
    close $source
    foreach clock {clk ring_clk} {
        if {![dict exists $session ${clock}_period] || abs([dict get $session ${clock}_period] - 5000.0) > 0.01} {
            fault "$clock was not timed at 5 ns in the $corner shift session"
        }
    }
    if {[dict exists $session setup_wns] && [dict exists $session hold_wns]} {
        note [format "shift mode without port drivers, %s corner: setup WNS %.1f ps, hold WNS %.1f ps" \
            $corner [dict get $session setup_wns] [dict get $session hold_wns]]
    }
}
set keys {}
foreach corner $shift_corners {
    if {![dict exists $figures tjb_shift_$corner]} {
        fault "the corner order is not checked without tjb_shift_$corner.lib"
        set keys {}
        break
    }
    foreach key [dict keys [dict get $figures tjb_shift_$corner]] {
        if {$key ni $keys} {
            lappend keys $key
        }
    }
}
note [format "%-22s %10s %10s %10s" "shift view figure" ss tt ff]
foreach key $keys {
    if {![dict exists $figures tjb_shift_ss $key] || ![dict exists $figures tjb_shift_tt $key] || ![dict exists $figures tjb_shift_ff $key]} {
        fault "$key is not in every shift view"
        continue
    }
    set values [lmap corner $shift_corners {dict get $figures tjb_shift_$corner $key}]
    if {![string match */* $key]} {
        note [format "%-22s %10.2f %10.2f %10.2f" $key {*}$values]
    }
    set problem [corner_problem $key $values]
    if {$problem ne ""} {
        fault [format "%s is %.2f at SS, %.2f at TT and %.2f at FF in shift mode, %s" $key {*}$values $problem]
    }
}
proc shift_figure {corner key} {
    global figures
    if {[dict exists $figures tjb_shift_$corner $key]} {
        return [format %.1f [dict get $figures tjb_shift_$corner $key]]
    }
    return "-"
}
proc port_clock {name} {
    global port_rules
    foreach {pattern clock types} $port_rules {
        if {[string match $pattern $name]} {
            return $clock
        }
    }
    return "-"
}
note [format "%-12s %-9s %9s %9s %9s %9s %9s %9s" "scan input" clock \
    "SS setup" "SS hold" "TT setup" "TT hold" "FF setup" "FF hold"]
for {set index 0} {$index < 8} {incr index} {
    set name "scan_in\[$index\]"
    set values {}
    foreach corner $shift_corners {
        lappend values [shift_figure $corner setup_rising/$name] [shift_figure $corner hold_rising/$name]
    }
    note [format "%-12s %-9s %9s %9s %9s %9s %9s %9s" $name [port_clock $name] {*}$values]
}
note [format "%-12s %-9s %9s %9s %9s" "scan output" clock "SS c-to-q" "TT c-to-q" "FF c-to-q"]
for {set index 0} {$index < 8} {incr index} {
    set name "scan_out\[$index\]"
    note [format "%-12s %-9s %9s %9s %9s" $name [port_clock $name] \
        {*}[lmap corner $shift_corners {shift_figure $corner rising_edge/$name}]]
}

# Parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
foreach corner $corners {
    set file $views/tjb_$corner.spef
    catch {exec grep -c {^\*D_NET} $file} count
    set count [lindex [split $count "\n"] 0]
    if {![string is integer -strict $count]} {
        fault "tjb_$corner.spef cannot be read"
        continue
    }
    if {[catch {exec grep -m1 {^\*DESIGN} $file} design] || ![string match {*"tjb"*} $design]} {
        fault "tjb_$corner.spef is not for design tjb"
    }
    if {$count != $routed} {
        fault "tjb_$corner.spef has $count nets and the database $routed routed signal nets"
    }
}

# Netlist
set expected_instances 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $physical_only} {
        incr expected_instances
    }
}
set instances 0
set unmodelled {}
set netlist_ports {}
set source [open $views/tjb.v]
while {[gets $source line] >= 0} {
    if {[regexp {^ (input|output|inout) (?:\[\d+:\d+\] )?(\S+);} $line -> direction name]} {
        lappend netlist_ports $name
    } elseif {[regexp {^ (\w+) (?:\\\S+|\S+) +\(} $line -> master]} {
        incr instances
        if {![dict exists $unmodelled $master] && [get_lib_cells -quiet */$master] eq ""} {
            dict set unmodelled $master 1
        }
    }
}
close $source
if {$instances != $expected_instances} {
    fault "tjb.v has $instances instances and the database $expected_instances with a timing model"
}
if {[dict size $unmodelled]} {
    fault "tjb.v instantiates cells without a timing model: [dict keys $unmodelled]"
}
set bus_names [lsort -unique [lmap name [dict keys $ports] {regsub {\[\d+\]$} $name {}}]]
set bus_names [lsearch -all -inline -not -regexp $bus_names {^(VDD|VSS)$}]
if {[lsort $netlist_ports] ne $bus_names} {
    fault "tjb.v declares ports {[lsort $netlist_ports]}, not {$bus_names}"
}

# Constraints
# Each hand-off SDC with the slow SPEF must give the slack of its mode's slow session
# again. The timer is cleared before each file, so that the two modes never mix.
foreach {file suffix title} {tjb.sdc ss "hand-off SDC" tjb_shift.sdc shift_ss "hand-off shift SDC"} {
    if {[catch {open $views/$file} source]} {
        fault "$file cannot be read"
        continue
    }
    set text [read $source]
    close $source
    if {[regexp -line {^\s*set_driving_cell} $text]} {
        fault "$file sets a driving cell"
    }
    if {[catch {open $build/reports/views_$suffix.txt} source]} {
        fault "the session of $file left no report"
        continue
    }
    set session [read $source]
    close $source
    sta::clear_sta
    read_spef -corner ss $views/tjb_ss.spef
    if {[catch {read_constraints $views/$file} message]} {
        fault $message
        continue
    }
    set again [dict create \
        setup_wns [sta::worst_slack -scene ss -max] setup_tns [sta::total_negative_slack -scene ss -max] \
        hold_wns [sta::worst_slack -scene ss -min] hold_tns [sta::total_negative_slack -scene ss -min]]
    note [format "%s and SPEF, ss corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
        $title {*}[dict values $again]]
    foreach clock [all_clocks] {
        dict set again [get_name $clock]_period [get_property $clock period]
    }
    dict for {key value} $again {
        if {![dict exists $session $key]} {
            fault "$key is missing from the report of the session of $file"
        } elseif {abs($value - [dict get $session $key]) > 0.05} {
            fault [format "%s is %.2f from %s and %.2f in its session" $key $value $file [dict get $session $key]]
        }
    }
}

# Abstract
# Read back last, since the abstract adds a master named like the block
read_lef -library $views/tjb.lef
set master [[[ord::get_db] findLib tjb] findMaster tjb]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fault "the abstract is [microns [list [$master getWidth] [$master getHeight]]] um, not [lrange $outline 2 3] um"
}
if {[llength [$master getMTerms]] != [dict size $ports]} {
    fault "the abstract has [llength [$master getMTerms]] pins and the block [dict size $ports] ports"
}
dict for {name bterm} $ports {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fault "port $name has no pin in the abstract"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        fault "pin $name is [$mterm getIoType] [$mterm getSigType] in the abstract, [$bterm getIoType] [$bterm getSigType] in the block"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    fault "supply pin $name has a shape on [[$box getTechLayer] getName], not M9"
                }
            }
        }
    }
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set leg_area [expr {double([$die dx]) * [$die dy] - double($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
set obstructed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMax] > $notch_x0 && [$box yMax] > $notch_y0} {
        fault "the obstruction [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] on $layer reaches into the notch"
    }
    dict incr obstructed $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $obstructed $layer] || [dict get $obstructed $layer] != $leg_area} {
        fault "the abstract does not obstruct the whole L on $layer"
    }
}

# Liberty readers
# Each view must also read in OpenSTA without a warning
foreach library $timing_views {
    sta::redirect_string_begin
    set failed [catch {read_liberty $views/$library.lib} message]
    set report [sta::redirect_string_end]
    puts -nonewline $report
    if {$failed || [regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $report message]} {
        fault "$library.lib: $message"
    }
}

# Yosys must parse each view quietly and find the block with every port, buses
# counted once
set port_names {input {} output {}}
dict for {name bterm} $ports {
    set direction [dict get {INPUT input OUTPUT output INOUT input} [$bterm getIoType]]
    set name [regsub {\[\d+\]$} $name {}]
    if {$name ni [dict get $port_names $direction]} {
        dict lappend port_names $direction $name
    }
}
set inputs [llength [dict get $port_names input]]
set outputs [llength [dict get $port_names output]]
foreach library $timing_views {
    set script "read_liberty -lib $views/$library.lib; select -assert-mod-count 1 =tjb;\
        select -assert-count $inputs =tjb/i:*; select -assert-count $outputs =tjb/o:*"
    if {[catch {exec yosys -q -p $script 2>@1} message] || [string trim $message] ne ""} {
        if {![regexp {ERROR:[^\n]*(\n[^\n]+)?} $message message]} {
            set message [lindex [split [string trim $message] "\n"] 0]
        }
        fault "Yosys does not read $library.lib: [string map {"\n" " "} $message]"
    } else {
        note "Yosys reads $library.lib: cell tjb with $inputs inputs and $outputs outputs"
    }
}

if {![llength $faults]} {
    note "hand-off views checked: [dict size $ports] ports, $instances instances, $routed nets, corners $corners"
    note "shift views checked: corners $shift_corners, both clocks at 5 ns"
}
file mkdir $build/reports
set output [open $build/reports/views.txt w]
puts $output [join $summary "\n"]
close $output
if {[llength $faults]} {
    error "[llength $faults] faults in the hand-off views"
}
