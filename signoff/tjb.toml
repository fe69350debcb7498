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
