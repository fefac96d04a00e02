include = "signoff/llc_ctrl.limits.toml"
design = "designs/llc_ctrl.json"

[files]
synth = "build/llc_ctrl/final/synth.v"
def = "build/llc_ctrl/final/final.def"
gds = "build/llc_ctrl/final/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/llc_ctrl.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/llc_ctrl.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/llc_ctrl.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
