name,figure,value
tjb,bench_edge_peak,11
tjb,bench_event_interval_cycles,504
tjb,bench_latency_cycles,1775
tjb,bench_latency_spread_cycles,0
tjb,cell_area_um2,12869.3
tjb,core_area_um2,23514.6
tjb,die_area_um2,24200.5
tjb,excepted_endpoints,270
tjb,exceptions,9
tjb,hold_slack_ns,0.003555
tjb,max_delays_ns,15.891
tjb,period_ns,0.891
tjb,power_mw,56.3533
tjb,setup_slack_ns,0.012447
tjb,synth_cells,75791
tjb,timed_endpoints,65486
tjb,wire_length_um,635035
