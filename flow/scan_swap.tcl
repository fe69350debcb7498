source [file join [file dirname [info script]] setup.tcl]
open_database $build/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# scan_replace crashes on this kit, so each DFFHQN is rebuilt as the SDFH of the same
# drive and Vt under the same name. Both have only QN, so the data path keeps its
# polarity. Until the chains are stitched after global placement, SI takes the flop's
# own QN, so that every SI is timed and none pulls a cell toward another.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name on [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan"]
        [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SI] connect $output
    incr swapped
}
global_connect

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
        puts "not swapped: [$inst getName] ([[$inst getMaster] getName])"
    }
}
puts "swapped $swapped flops to SDFH, $left plain flops left"
if {$left > 0} {
    error "$left flops have no scan twin"
}

write_db $build/4_scan_swap.odb
