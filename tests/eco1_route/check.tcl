# The router's checker over the whole routed test design, with the global routes dropped
read_db $::env(TJB_TEST_IN)
set_routing_layers -signal M2-M7 -clock M4-M7
foreach net [[ord::get_db_block] getNets] {
    $net clearGuides
}
drt::check_drc_cmd $::env(TJB_TEST_REPORT) 0 0 0 0 ""
