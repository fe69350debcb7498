include = "signoff/tjb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final/tjb.odb"
gds = "build/flow/final/tjb.gds"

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
