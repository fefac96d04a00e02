include = "signoff/llc_bank.limits.toml"
design = "designs/llc_bank.json"

[files]
synth = "build/llc_bank/final/synth.v"
def = "build/llc_bank/final/final.def"
gds = "build/llc_bank/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/llc_bank.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/llc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/llc_bank.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
