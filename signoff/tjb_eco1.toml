include = "signoff/tjb.limits.toml"
design = "build/eco1/design.json"
# 88,000 cells flat with five macros: every tool gets four times its default time
patience = 4

[files]
synth = "build/eco1/flow/results/1_synth.v"
odb = "build/eco1/final/tjb.odb"
gds = "build/eco1/final/tjb.gds"

# Release 1.0's final database is the start, and the ECO adds cells without moving one
[frozen]
start = "build/flow/final/tjb.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_129843__5771", "u_ingest.damaged$_SDFFE_PP0P_", "u_frame.damaged_w1_q$_SDFFE_PP0P_",
          "u_frame.damaged_w2_q$_SDFFE_PP0P_", "u_frame.damaged_w3_q$_SDFFE_PP0P_", "u_jet_sort.data_q[52]$_DFF_P_"]
reason = "the tie cell that drove jet_data[52] in release 1.0 is removed, and the five new registers join the clock tree as sinks of existing leaf nets"

# ECO targets of the specification, section ECO 1, Routing and sign-off
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1750

[[mode]]
name = "func"
sdc = ["constraints/tjb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tjb_shift.sdc"]

# Scan port budgets and the shift-mode budgets of the other ports, as the
# specification's Timing budgets section gives them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "trk_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "jet_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["jet_data[53]", "jet_data[54]", "jet_data[55]", "jet_data[56]", "jet_data[57]",
         "jet_data[58]", "jet_data[59]", "jet_data[60]", "jet_data[61]", "jet_data[62]", "jet_data[63]"]
reason = "bits 63 to 53 of the jet word are reserved and always zero (interface note, Jet stream)"

# CROSSINGS
# The reset pins also block the memories' write and chip enables directly, so that the
# request flops left loaded by a scan shift write nothing before the synchronized reset
# clears them. That path ends at the macro pins and is listed first.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_trk_buf.u_mem", "u_emb_ram.u_mem", "u_nl_ram0.u_mem", "u_nl_ram1.u_mem"]
reason = "the core reset pin blocks the memory write and chip enables at once. It must be low when scan_en falls, and its synchronizer clears the request flops before it rises (interface note, Resets and Where requests meet)."

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_wt_ram.u_mem"]
reason = "the ring reset pin blocks the weight RAM's write enable at once. It must be low when scan_en falls, and its synchronizer clears the request flop before it rises (interface note, Resets and Where requests meet)."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta_q"]
reason = "core reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta_q"]
reason = "ring reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request", "u_ring.acknowledge"]
reason = "four-phase request and acknowledge of the settings transfer, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_q"]
to = ["u_ring.status_copy"]
reason = "the core loads the status word with the rising request and holds it through the transfer, and the ring captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.settings_q"]
to = ["u_config.pulled_jet_enable", "u_config.pulled_set"]
reason = "the ring loads the settings on the synchronized request, a cycle before the acknowledge rises, and holds them until the next request, and the core captures them on the synchronized acknowledge"
