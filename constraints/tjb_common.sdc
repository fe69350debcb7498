# The tree is ideal until the flow sets ::clock_tree_built after clock tree synthesis
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# scan_en is 0 in func and 1 in shift
set_case_analysis $scan_enable [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set track_ports [get_ports {trk_valid trk_first trk_last trk_data[*]}]
set_input_delay {*}$core_outside -max 400 $track_ports
set_input_delay {*}$core_outside -min 0 $track_ports

set jet_ports [get_ports {jet_valid jet_first jet_last jet_data[*]}]
set_output_delay {*}$core_outside -max 355 $jet_ports
set_output_delay {*}$core_outside -min 0 $jet_ports

set ring_in_ports [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_in_ports
set_input_delay {*}$ring_outside -min 0 $ring_in_ports

set ring_out_ports [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max $ring_budget $ring_out_ports
set_output_delay {*}$ring_outside -min 0 $ring_out_ports

# Chains 0 to 6 shift on clk and chain 7 on ring_clk. SDFH keeps its SI checks with
# scan_en at 0, so the scan ports carry a budget in func as well.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have only a typical view, so they carry 10% each way
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# CLOCK DOMAIN CROSSINGS
# The acknowledge and the settings bundle cross from ring_clk to clk. One clk period
# lets the bundle settle before the synchronized acknowledge captures it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are unrelated, so a hold check between them means nothing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The request and the status bundle cross from clk to ring_clk, bounded the same way
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are unrelated, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# RESETS
# rst_n and ring_rst_n are asynchronous and reach only the first stage of their
# synchronizers. The zero input delays give those paths a clocked start, and the
# bounds replace their setup checks with one period of wire.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# The core reset may reach its synchronizer anywhere in a clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the clock
set_false_path -hold -from [get_ports rst_n]
# The ring reset may reach its synchronizer anywhere in a ring_clk period
set_max_delay $ring_clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous input has no hold relation to the clock
set_false_path -hold -from [get_ports ring_rst_n]
