# Settings of the test bench's design for flow/setup.tcl, from the flow's own variables
source $::env(TJB_TEST_FLOW_VARS)
set ::env(SLOW_LIB_FILES) $::env(WC_NLDM_LIB_FILES)
set ::env(FAST_LIB_FILES) $::env(BC_NLDM_LIB_FILES)
