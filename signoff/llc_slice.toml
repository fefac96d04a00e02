include = "signoff/llc_slice.limits.toml"
design = "designs/llc_slice.json"

[files]
synth = "build/llc_slice/final/synth.v"
def = "build/llc_slice/final/final.def"
gds = "build/llc_slice/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/llc_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/llc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/llc_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
