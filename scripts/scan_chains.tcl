# INPUTS
set odb build/flow/7_scan_stitch.odb
if {[info exists ::env(TJB_SCAN_ODB)]} {
    set odb $::env(TJB_SCAN_ODB)
}
set out build/checks/scan
if {[info exists ::env(TJB_SCAN_OUT)]} {
    set out $::env(TJB_SCAN_OUT)
}
set chain_count 8

# Buffers and inverters that a chain may pass between two flops
proc pass_kind {master_name} {
    if {[regexp {^(BUF|HB[0-9])} $master_name]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $master_name]} {
        return inverter
    }
    return ""
}

# Every scan input and scan output reached from a net through buffers and inverters,
# each with its count of inversions on the way
proc next_stages {net} {
    set found {}
    set frontier [list [list $net 0]]
    set seen {}
    while {[llength $frontier] > 0} {
        set frontier [lassign $frontier item]
        lassign $item net inversions
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master_name] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
                continue
            }
            set kind [pass_kind $master_name]
            if {$kind ne "" && $pin eq "A"} {
                set step [expr {$kind eq "inverter" ? 1 : 0}]
                lappend frontier [list [[$inst findITerm Y] getNet] [expr {$inversions + $step}]]
            }
        }
    }
    return $found
}

if {[catch {

if {![file exists $odb]} {
    error "no database $odb"
}
read_db $odb
set block [ord::get_db_block]
file mkdir $out

# CHAINS
# Each chain is followed from its scan input, flop by flop, to the scan output that it
# reaches. SDFH drives only QN, so every flop adds one inversion.
set table [open $out/chains.txt w]
set in_chain {}
set faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        puts "scan_in\[$chain\] is missing or unconnected"
        incr faults
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set inversions 0
    set end ""
    set first ""
    set last ""
    while {1} {
        set stages [next_stages $net]
        if {[llength $stages] != 1} {
            set names {}
            foreach stage $stages {
                lassign $stage kind object
                lappend names [expr {$kind eq "port" ? $object : [$object getName]}]
            }
            puts "chain $chain breaks after $length flops: [llength $stages] next stages {[lrange $names 0 4]}"
            incr faults
            break
        }
        lassign [lindex $stages 0] kind object steps
        incr inversions $steps
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[dict exists $in_chain [$object getName]]} {
            puts "chain $chain meets [$object getName] a second time"
            incr faults
            break
        }
        dict set in_chain [$object getName] $chain
        if {$first eq ""} {
            set first [$object getName]
        }
        set last [$object getName]
        incr length
        incr inversions
        set net [[$object findITerm QN] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        puts "chain $chain ends on $end"
        incr faults
    }
    puts $table [format "%d %d %d %s %s" $chain $length [expr {$inversions % 2}] $first $last]
    puts [format "chain %d: %d flops, %d inversions, scan_in\[%d\] to %s" $chain $length $inversions $chain $end]
}
close $table

set scan_flops 0
set outside 0
set masters {}
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        dict set physical $master_name 1
    } else {
        dict set masters $master_name 1
    }
    if {[string match SDFH* $master_name]} {
        incr scan_flops
        if {![dict exists $in_chain [$inst getName]]} {
            incr outside
            if {$outside <= 5} {
                puts "not on a chain: [$inst getName]"
            }
        }
    }
}
puts "$scan_flops scan flops, [dict size $in_chain] on chains, $outside on none"
if {$outside > 0} {
    incr faults
}

# NETLIST
# Taps and other cells without a signal pin are left out of the netlist
set cells [open $out/masters.txt w]
puts $cells [join [lsort [dict keys $masters]] \n]
close $cells
write_verilog -remove_cells [dict keys $physical] $out/tjb_scan.v

if {$faults > 0} {
    error "$faults chain faults"
}

} message]} {
    puts "scan_chains: $message"
    exit 1
}
