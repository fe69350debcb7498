set clk_period 891
set ring_clk_period 10000
set ring_budget 5000
set scan_budget 300
set scan_enable 0
source constraints/tjb_common.sdc
