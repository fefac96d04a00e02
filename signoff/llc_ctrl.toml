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

# The bench is the whole slice, so the other partition's macros need their models too
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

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

# Port budgets, from the top's paths (doc/budgets.rst)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["req_valid", "req_addr*", "req_pc*", "req_op*", "req_src*", "req_id*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["req_credit"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["rsp_credit"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["wbuf_lines*", "wbuf_head_full"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = ["wbuf_pop", "wbuf_bank*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.811]

[[timing.port]]
name = ["ready"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["cmd_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.811]

[[timing.port]]
name = ["sts_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.711]

[[timing.port]]
name = ["qry_valid", "qry_kind*", "qry_addr*", "qry_qid*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["qry_credit", "qry_rsp_valid", "qry_rsp*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["err_parity", "err_timeout", "err_protocol", "pred_drops*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["err_clear"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["bist_run", "bist_session*", "bist_we", "bist_re", "bist_addr*", "bist_wbit", "bist_check", "bist_expect", "bist_clear"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.811]

[[timing.port]]
name = ["bist_fail*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.711]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.85]
