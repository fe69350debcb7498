kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 2.0, fakeram_32x46 = 2.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "jet_*"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_event_interval_cycles"
max = 504

[[goal]]
figure = "bench_latency_cycles"
max = 2016

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline fixed at RTL freeze: 54% utilization of the L gives a 196.56 x 123.12 um box
[[goal]]
figure = "die_area_um2"
max = 24201
