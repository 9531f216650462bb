# Sign-off of oberalp_tx, the base revision
include = "signoff/oberalp_tx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/oberalp_tx.v"
def = "build/flow/final/oberalp_tx.def"
gds = "build/flow/final/oberalp_tx.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made after synthesis, from the floorplan on"
