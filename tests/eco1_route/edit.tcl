# An ECO on the routed test design: a buffer goes in front of one sink of each of
# TJB_TEST_COUNT nets drawn with seed TJB_TEST_SEED, in a free site near that sink with
# every other cell locked, and the changed nets lose their wires and get global routes
read_db $::env(TJB_TEST_IN)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 3 && [llength [$net getBTerms]] == 0} {
        lappend nets $net
    }
}
expr {srand($::env(TJB_TEST_SEED))}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set changed {}
for {set index 0} {$index < $::env(TJB_TEST_COUNT)} {incr index} {
    set net [lindex $nets [expr {int(rand() * [llength $nets])}]]
    if {[dict exists $changed [$net getName]]} {
        continue
    }
    set sink ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set sink $iterm
        }
    }
    set inst [odb::dbInst_create $block $master eco_buf_$index]
    set new [odb::dbNet_create $block eco_net_$index]
    set box [[$sink getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    $sink disconnect
    $sink connect $new
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new
    dict set changed [$net getName] 1
    dict set changed eco_net_$index 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "ECO1 test: [dict size $changed] nets changed"
write_db $::env(TJB_TEST_OUT)
