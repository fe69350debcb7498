`verilator_config

// The shared schedule header is included whole by every unit. A file pattern on
// the header does not hold once two modules include it, so its names are listed.
lint_off -rule UNUSEDPARAM -file "*" -match "*'WIN_LAST'*"
lint_off -rule UNUSEDPARAM -file "*" -match "*'PULL_CYCLE'*"
lint_off -rule UNUSEDPARAM -file "*" -match "*'STREAM_PRE'*"
lint_off -rule UNUSEDPARAM -file "*" -match "*'STREAM_PASS0'*"
lint_off -rule UNUSEDPARAM -file "*" -match "*'STREAM_PASS_STRIDE'*"
lint_off -rule UNUSEDPARAM -file "*" -match "*'STREAM_LATENCY'*"
lint_off -rule UNUSEDPARAM -file "*" -match "*'PARAM_READ'*"
lint_off -rule UNUSEDPARAM -file "*" -match "*'NODE_START'*"
lint_off -rule UNUSEDPARAM -file "*" -match "*'NODE_GROUP'*"
lint_off -rule UNUSEDPARAM -file "*" -match "*'EDGE_START'*"
lint_off -rule UNUSEDPARAM -file "*" -match "*'EDGE_GROUP'*"
lint_off -rule UNUSEDPARAM -file "*" -match "*'LOAD_START'*"
lint_off -rule UNUSEDPARAM -file "*" -match "*'SUM_START'*"
lint_off -rule UNUSEDPARAM -file "*" -match "*'SNAP_CYCLE'*"
lint_off -rule UNUSEDPARAM -file "*" -match "*'JET_READ'*"
lint_off -rule UNUSEDPARAM -file "*" -match "*'JET_OUT'*"
lint_off -rule UNUSEDPARAM -file "*" -match "*'RAM_LATENCY'*"

// Reserved and unused fields of the fixed-width buses (track word bits 63:50 and the
// low bits that the features drop, list word bits 45:36, embedding word bits 63:48).
lint_off -rule UNUSEDSIGNAL -file "*/tjb_mac_loader.v" -match "*cand_word*"
lint_off -rule UNUSEDSIGNAL -file "*/tjb_mac_loader.v" -match "*nl_rd_data*"
lint_off -rule UNUSEDSIGNAL -file "*/tjb_mac_loader.v" -match "*emb_rd_data*"
lint_off -rule UNUSEDSIGNAL -file "*/tjb_aggregate.v" -match "*nl_rd_data*"

// Lane 0 of the range decode compares against a constant zero.
lint_off -rule UNSIGNED -file "*/tjb_mac_loader.v" -match "*Comparison is constant*"

lint_off -rule UNUSEDSIGNAL -file "*/tjb_jet_build.v" -match "*tb_rd_data*"
lint_off -rule UNUSEDSIGNAL -file "*/tjb.v" -match "*scan_in*"

// The behavioural clock gate of the four-state bench is a latch by design.
lint_off -rule LATCH -file "*ICGx1_ASAP7_75t_L.v"
