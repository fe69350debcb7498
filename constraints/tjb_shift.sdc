set clk_period 5000
set ring_clk_period 5000
set ring_budget 2000
set scan_budget 2000
set scan_enable 1
source constraints/tjb_common.sdc
