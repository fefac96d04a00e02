include = ["signoff/llc_slice.limits.toml", "signoff/llc_slice.partitions-$partitions.toml"]
design = "designs/llc_slice.json"

# The early check before the partitions have views takes them as their RTL's ports (-D partitions=rtl)
[vars]
partitions = "hardened"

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

# Register writes
[[allow]]
what = "unread_input"
names = ["cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "CONTROL is the only writable register and uses bits 1 and 0; the other write-data bits are reserved and ignored"

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request_q", "u_cfg.done_q"]
reason = "the register port's request and acknowledge levels cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.we_q", "u_cfg.addr_q", "u_cfg.wdata_q", "u_cfg.read_data_q"]
reason = "held for the whole four-phase handshake and taken only once the synchronized request or acknowledge arrives"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "outside reset pins, each into its own reset synchronizer"

# Bumps at a 50 um pitch per rail, from flow/llc_slice/bumps.tcl
[power]
sources.VDD = [["M9", 20.000, 24.500], ["M9", 20.000, 28.500], ["M9", 20.000, 32.500], ["M9", 20.000, 36.500], ["M9", 20.000, 40.500], ["M9", 20.000, 74.500], ["M9", 20.000, 78.500], ["M9", 20.000, 82.500], ["M9", 20.000, 86.500], ["M9", 20.000, 90.500], ["M9", 20.000, 124.500], ["M9", 20.000, 128.500], ["M9", 20.000, 132.500], ["M9", 20.000, 136.500], ["M9", 20.000, 140.500], ["M9", 20.000, 174.500], ["M9", 20.000, 178.500], ["M9", 20.000, 182.500], ["M9", 20.000, 186.500], ["M9", 20.000, 190.500], ["M9", 20.000, 224.500], ["M9", 20.000, 228.500], ["M9", 20.000, 232.500], ["M9", 20.000, 236.500], ["M9", 20.000, 240.500], ["M9", 20.000, 274.500], ["M9", 20.000, 278.500], ["M9", 20.000, 282.500], ["M9", 20.000, 286.500], ["M9", 20.000, 290.500], ["M9", 20.000, 324.500], ["M9", 20.000, 328.500], ["M9", 20.000, 332.500], ["M9", 20.000, 336.500], ["M9", 20.000, 340.500], ["M9", 20.000, 374.500], ["M9", 20.000, 378.500], ["M9", 20.000, 382.500], ["M9", 20.000, 386.500], ["M9", 20.000, 390.500], ["M9", 20.000, 424.500], ["M9", 20.000, 428.500], ["M9", 20.000, 432.500], ["M9", 20.000, 436.500], ["M9", 20.000, 440.500], ["M9", 20.000, 474.500], ["M9", 20.000, 478.500], ["M9", 20.000, 482.500], ["M9", 20.000, 486.500], ["M9", 20.000, 490.500], ["M9", 70.000, 24.500], ["M9", 70.000, 28.500], ["M9", 70.000, 32.500], ["M9", 70.000, 36.500], ["M9", 70.000, 40.500], ["M9", 70.000, 74.500], ["M9", 70.000, 78.500], ["M9", 70.000, 82.500], ["M9", 70.000, 86.500], ["M9", 70.000, 90.500], ["M9", 70.000, 124.500], ["M9", 70.000, 128.500], ["M9", 70.000, 132.500], ["M9", 70.000, 136.500], ["M9", 70.000, 140.500], ["M9", 70.000, 174.500], ["M9", 70.000, 178.500], ["M9", 70.000, 182.500], ["M9", 70.000, 186.500], ["M9", 70.000, 190.500], ["M9", 70.000, 224.500], ["M9", 70.000, 228.500], ["M9", 70.000, 232.500], ["M9", 70.000, 236.500], ["M9", 70.000, 240.500], ["M9", 70.000, 274.500], ["M9", 70.000, 278.500], ["M9", 70.000, 282.500], ["M9", 70.000, 286.500], ["M9", 70.000, 290.500], ["M9", 70.000, 324.500], ["M9", 70.000, 328.500], ["M9", 70.000, 332.500], ["M9", 70.000, 336.500], ["M9", 70.000, 340.500], ["M9", 70.000, 374.500], ["M9", 70.000, 378.500], ["M9", 70.000, 382.500], ["M9", 70.000, 386.500], ["M9", 70.000, 390.500], ["M9", 70.000, 424.500], ["M9", 70.000, 428.500], ["M9", 70.000, 432.500], ["M9", 70.000, 436.500], ["M9", 70.000, 440.500], ["M9", 70.000, 474.500], ["M9", 70.000, 478.500], ["M9", 70.000, 482.500], ["M9", 70.000, 486.500], ["M9", 70.000, 490.500], ["M9", 120.000, 24.500], ["M9", 120.000, 28.500], ["M9", 120.000, 32.500], ["M9", 120.000, 36.500], ["M9", 120.000, 40.500], ["M9", 120.000, 74.500], ["M9", 120.000, 78.500], ["M9", 120.000, 82.500], ["M9", 120.000, 86.500], ["M9", 120.000, 90.500], ["M9", 120.000, 124.500], ["M9", 120.000, 128.500], ["M9", 120.000, 132.500], ["M9", 120.000, 136.500], ["M9", 120.000, 140.500], ["M9", 120.000, 174.500], ["M9", 120.000, 178.500], ["M9", 120.000, 182.500], ["M9", 120.000, 186.500], ["M9", 120.000, 190.500], ["M9", 120.000, 224.500], ["M9", 120.000, 228.500], ["M9", 120.000, 232.500], ["M9", 120.000, 236.500], ["M9", 120.000, 240.500], ["M9", 120.000, 274.500], ["M9", 120.000, 278.500], ["M9", 120.000, 282.500], ["M9", 120.000, 286.500], ["M9", 120.000, 290.500], ["M9", 120.000, 324.500], ["M9", 120.000, 328.500], ["M9", 120.000, 332.500], ["M9", 120.000, 336.500], ["M9", 120.000, 340.500], ["M9", 120.000, 374.500], ["M9", 120.000, 378.500], ["M9", 120.000, 382.500], ["M9", 120.000, 386.500], ["M9", 120.000, 390.500], ["M9", 120.000, 424.500], ["M9", 120.000, 428.500], ["M9", 120.000, 432.500], ["M9", 120.000, 436.500], ["M9", 120.000, 440.500], ["M9", 120.000, 474.500], ["M9", 120.000, 478.500], ["M9", 120.000, 482.500], ["M9", 120.000, 486.500], ["M9", 120.000, 490.500], ["M9", 170.000, 24.500], ["M9", 170.000, 28.500], ["M9", 170.000, 32.500], ["M9", 170.000, 36.500], ["M9", 170.000, 40.500], ["M9", 170.000, 74.500], ["M9", 170.000, 78.500], ["M9", 170.000, 82.500], ["M9", 170.000, 86.500], ["M9", 170.000, 90.500], ["M9", 170.000, 124.500], ["M9", 170.000, 128.500], ["M9", 170.000, 132.500], ["M9", 170.000, 136.500], ["M9", 170.000, 140.500], ["M9", 170.000, 174.500], ["M9", 170.000, 178.500], ["M9", 170.000, 182.500], ["M9", 170.000, 186.500], ["M9", 170.000, 190.500], ["M9", 170.000, 224.500], ["M9", 170.000, 228.500], ["M9", 170.000, 232.500], ["M9", 170.000, 236.500], ["M9", 170.000, 240.500], ["M9", 170.000, 274.500], ["M9", 170.000, 278.500], ["M9", 170.000, 282.500], ["M9", 170.000, 286.500], ["M9", 170.000, 290.500], ["M9", 170.000, 324.500], ["M9", 170.000, 328.500], ["M9", 170.000, 332.500], ["M9", 170.000, 336.500], ["M9", 170.000, 340.500], ["M9", 170.000, 374.500], ["M9", 170.000, 378.500], ["M9", 170.000, 382.500], ["M9", 170.000, 386.500], ["M9", 170.000, 390.500], ["M9", 170.000, 424.500], ["M9", 170.000, 428.500], ["M9", 170.000, 432.500], ["M9", 170.000, 436.500], ["M9", 170.000, 440.500], ["M9", 170.000, 474.500], ["M9", 170.000, 478.500], ["M9", 170.000, 482.500], ["M9", 170.000, 486.500], ["M9", 170.000, 490.500], ["M9", 220.000, 24.500], ["M9", 220.000, 28.500], ["M9", 220.000, 32.500], ["M9", 220.000, 36.500], ["M9", 220.000, 40.500], ["M9", 220.000, 74.500], ["M9", 220.000, 78.500], ["M9", 220.000, 82.500], ["M9", 220.000, 86.500], ["M9", 220.000, 90.500], ["M9", 220.000, 124.500], ["M9", 220.000, 128.500], ["M9", 220.000, 132.500], ["M9", 220.000, 136.500], ["M9", 220.000, 140.500], ["M9", 220.000, 174.500], ["M9", 220.000, 178.500], ["M9", 220.000, 182.500], ["M9", 220.000, 186.500], ["M9", 220.000, 190.500], ["M9", 220.000, 224.500], ["M9", 220.000, 228.500], ["M9", 220.000, 232.500], ["M9", 220.000, 236.500], ["M9", 220.000, 240.500], ["M9", 220.000, 274.500], ["M9", 220.000, 278.500], ["M9", 220.000, 282.500], ["M9", 220.000, 286.500], ["M9", 220.000, 290.500], ["M9", 220.000, 324.500], ["M9", 220.000, 328.500], ["M9", 220.000, 332.500], ["M9", 220.000, 336.500], ["M9", 220.000, 340.500], ["M9", 220.000, 374.500], ["M9", 220.000, 378.500], ["M9", 220.000, 382.500], ["M9", 220.000, 386.500], ["M9", 220.000, 390.500], ["M9", 220.000, 424.500], ["M9", 220.000, 428.500], ["M9", 220.000, 432.500], ["M9", 220.000, 436.500], ["M9", 220.000, 440.500], ["M9", 220.000, 474.500], ["M9", 220.000, 478.500], ["M9", 220.000, 482.500], ["M9", 220.000, 486.500], ["M9", 220.000, 490.500], ["M9", 270.000, 24.500], ["M9", 270.000, 28.500], ["M9", 270.000, 32.500], ["M9", 270.000, 36.500], ["M9", 270.000, 40.500], ["M9", 270.000, 74.500], ["M9", 270.000, 78.500], ["M9", 270.000, 82.500], ["M9", 270.000, 86.500], ["M9", 270.000, 90.500], ["M9", 270.000, 124.500], ["M9", 270.000, 128.500], ["M9", 270.000, 132.500], ["M9", 270.000, 136.500], ["M9", 270.000, 140.500], ["M9", 270.000, 174.500], ["M9", 270.000, 178.500], ["M9", 270.000, 182.500], ["M9", 270.000, 186.500], ["M9", 270.000, 190.500], ["M9", 270.000, 224.500], ["M9", 270.000, 228.500], ["M9", 270.000, 232.500], ["M9", 270.000, 236.500], ["M9", 270.000, 240.500], ["M9", 270.000, 274.500], ["M9", 270.000, 278.500], ["M9", 270.000, 282.500], ["M9", 270.000, 286.500], ["M9", 270.000, 290.500], ["M9", 270.000, 324.500], ["M9", 270.000, 328.500], ["M9", 270.000, 332.500], ["M9", 270.000, 336.500], ["M9", 270.000, 340.500], ["M9", 270.000, 374.500], ["M9", 270.000, 378.500], ["M9", 270.000, 382.500], ["M9", 270.000, 386.500], ["M9", 270.000, 390.500], ["M9", 270.000, 424.500], ["M9", 270.000, 428.500], ["M9", 270.000, 432.500], ["M9", 270.000, 436.500], ["M9", 270.000, 440.500], ["M9", 270.000, 474.500], ["M9", 270.000, 478.500], ["M9", 270.000, 482.500], ["M9", 270.000, 486.500], ["M9", 270.000, 490.500], ["M9", 320.000, 24.500], ["M9", 320.000, 28.500], ["M9", 320.000, 32.500], ["M9", 320.000, 36.500], ["M9", 320.000, 40.500], ["M9", 320.000, 74.500], ["M9", 320.000, 78.500], ["M9", 320.000, 82.500], ["M9", 320.000, 86.500], ["M9", 320.000, 90.500], ["M9", 320.000, 124.500], ["M9", 320.000, 128.500], ["M9", 320.000, 132.500], ["M9", 320.000, 136.500], ["M9", 320.000, 140.500], ["M9", 320.000, 174.500], ["M9", 320.000, 178.500], ["M9", 320.000, 182.500], ["M9", 320.000, 186.500], ["M9", 320.000, 190.500], ["M9", 320.000, 224.500], ["M9", 320.000, 228.500], ["M9", 320.000, 232.500], ["M9", 320.000, 236.500], ["M9", 320.000, 240.500], ["M9", 320.000, 274.500], ["M9", 320.000, 278.500], ["M9", 320.000, 282.500], ["M9", 320.000, 286.500], ["M9", 320.000, 290.500], ["M9", 320.000, 324.500], ["M9", 320.000, 328.500], ["M9", 320.000, 332.500], ["M9", 320.000, 336.500], ["M9", 320.000, 340.500], ["M9", 320.000, 374.500], ["M9", 320.000, 378.500], ["M9", 320.000, 382.500], ["M9", 320.000, 386.500], ["M9", 320.000, 390.500], ["M9", 320.000, 424.500], ["M9", 320.000, 428.500], ["M9", 320.000, 432.500], ["M9", 320.000, 436.500], ["M9", 320.000, 440.500], ["M9", 320.000, 474.500], ["M9", 320.000, 478.500], ["M9", 320.000, 482.500], ["M9", 320.000, 486.500], ["M9", 320.000, 490.500], ["M9", 370.000, 24.500], ["M9", 370.000, 28.500], ["M9", 370.000, 32.500], ["M9", 370.000, 36.500], ["M9", 370.000, 40.500], ["M9", 370.000, 74.500], ["M9", 370.000, 78.500], ["M9", 370.000, 82.500], ["M9", 370.000, 86.500], ["M9", 370.000, 90.500], ["M9", 370.000, 124.500], ["M9", 370.000, 128.500], ["M9", 370.000, 132.500], ["M9", 370.000, 136.500], ["M9", 370.000, 140.500], ["M9", 370.000, 174.500], ["M9", 370.000, 178.500], ["M9", 370.000, 182.500], ["M9", 370.000, 186.500], ["M9", 370.000, 190.500], ["M9", 370.000, 224.500], ["M9", 370.000, 228.500], ["M9", 370.000, 232.500], ["M9", 370.000, 236.500], ["M9", 370.000, 240.500], ["M9", 370.000, 274.500], ["M9", 370.000, 278.500], ["M9", 370.000, 282.500], ["M9", 370.000, 286.500], ["M9", 370.000, 290.500], ["M9", 370.000, 324.500], ["M9", 370.000, 328.500], ["M9", 370.000, 332.500], ["M9", 370.000, 336.500], ["M9", 370.000, 340.500], ["M9", 370.000, 374.500], ["M9", 370.000, 378.500], ["M9", 370.000, 382.500], ["M9", 370.000, 386.500], ["M9", 370.000, 390.500], ["M9", 370.000, 424.500], ["M9", 370.000, 428.500], ["M9", 370.000, 432.500], ["M9", 370.000, 436.500], ["M9", 370.000, 440.500], ["M9", 370.000, 474.500], ["M9", 370.000, 478.500], ["M9", 370.000, 482.500], ["M9", 370.000, 486.500], ["M9", 370.000, 490.500], ["M9", 420.000, 24.500], ["M9", 420.000, 28.500], ["M9", 420.000, 32.500], ["M9", 420.000, 36.500], ["M9", 420.000, 40.500], ["M9", 420.000, 74.500], ["M9", 420.000, 78.500], ["M9", 420.000, 82.500], ["M9", 420.000, 86.500], ["M9", 420.000, 90.500], ["M9", 420.000, 124.500], ["M9", 420.000, 128.500], ["M9", 420.000, 132.500], ["M9", 420.000, 136.500], ["M9", 420.000, 140.500], ["M9", 420.000, 174.500], ["M9", 420.000, 178.500], ["M9", 420.000, 182.500], ["M9", 420.000, 186.500], ["M9", 420.000, 190.500], ["M9", 420.000, 224.500], ["M9", 420.000, 228.500], ["M9", 420.000, 232.500], ["M9", 420.000, 236.500], ["M9", 420.000, 240.500], ["M9", 420.000, 274.500], ["M9", 420.000, 278.500], ["M9", 420.000, 282.500], ["M9", 420.000, 286.500], ["M9", 420.000, 290.500], ["M9", 420.000, 324.500], ["M9", 420.000, 328.500], ["M9", 420.000, 332.500], ["M9", 420.000, 336.500], ["M9", 420.000, 340.500], ["M9", 420.000, 374.500], ["M9", 420.000, 378.500], ["M9", 420.000, 382.500], ["M9", 420.000, 386.500], ["M9", 420.000, 390.500], ["M9", 420.000, 424.500], ["M9", 420.000, 428.500], ["M9", 420.000, 432.500], ["M9", 420.000, 436.500], ["M9", 420.000, 440.500], ["M9", 420.000, 474.500], ["M9", 420.000, 478.500], ["M9", 420.000, 482.500], ["M9", 420.000, 486.500], ["M9", 420.000, 490.500], ["M9", 470.000, 24.500], ["M9", 470.000, 28.500], ["M9", 470.000, 32.500], ["M9", 470.000, 36.500], ["M9", 470.000, 40.500], ["M9", 470.000, 74.500], ["M9", 470.000, 78.500], ["M9", 470.000, 82.500], ["M9", 470.000, 86.500], ["M9", 470.000, 90.500], ["M9", 470.000, 124.500], ["M9", 470.000, 128.500], ["M9", 470.000, 132.500], ["M9", 470.000, 136.500], ["M9", 470.000, 140.500], ["M9", 470.000, 174.500], ["M9", 470.000, 178.500], ["M9", 470.000, 182.500], ["M9", 470.000, 186.500], ["M9", 470.000, 190.500], ["M9", 470.000, 224.500], ["M9", 470.000, 228.500], ["M9", 470.000, 232.500], ["M9", 470.000, 236.500], ["M9", 470.000, 240.500], ["M9", 470.000, 274.500], ["M9", 470.000, 278.500], ["M9", 470.000, 282.500], ["M9", 470.000, 286.500], ["M9", 470.000, 290.500], ["M9", 470.000, 324.500], ["M9", 470.000, 328.500], ["M9", 470.000, 332.500], ["M9", 470.000, 336.500], ["M9", 470.000, 340.500], ["M9", 470.000, 374.500], ["M9", 470.000, 378.500], ["M9", 470.000, 382.500], ["M9", 470.000, 386.500], ["M9", 470.000, 390.500], ["M9", 470.000, 424.500], ["M9", 470.000, 428.500], ["M9", 470.000, 432.500], ["M9", 470.000, 436.500], ["M9", 470.000, 440.500], ["M9", 470.000, 474.500], ["M9", 470.000, 478.500], ["M9", 470.000, 482.500], ["M9", 470.000, 486.500], ["M9", 470.000, 490.500], ["M9", 520.000, 24.500], ["M9", 520.000, 28.500], ["M9", 520.000, 32.500], ["M9", 520.000, 36.500], ["M9", 520.000, 40.500], ["M9", 520.000, 74.500], ["M9", 520.000, 78.500], ["M9", 520.000, 82.500], ["M9", 520.000, 86.500], ["M9", 520.000, 90.500], ["M9", 520.000, 124.500], ["M9", 520.000, 128.500], ["M9", 520.000, 132.500], ["M9", 520.000, 136.500], ["M9", 520.000, 140.500], ["M9", 520.000, 174.500], ["M9", 520.000, 178.500], ["M9", 520.000, 182.500], ["M9", 520.000, 186.500], ["M9", 520.000, 190.500], ["M9", 520.000, 224.500], ["M9", 520.000, 228.500], ["M9", 520.000, 232.500], ["M9", 520.000, 236.500], ["M9", 520.000, 240.500], ["M9", 520.000, 274.500], ["M9", 520.000, 278.500], ["M9", 520.000, 282.500], ["M9", 520.000, 286.500], ["M9", 520.000, 290.500], ["M9", 520.000, 324.500], ["M9", 520.000, 328.500], ["M9", 520.000, 332.500], ["M9", 520.000, 336.500], ["M9", 520.000, 340.500], ["M9", 520.000, 374.500], ["M9", 520.000, 378.500], ["M9", 520.000, 382.500], ["M9", 520.000, 386.500], ["M9", 520.000, 390.500], ["M9", 520.000, 424.500], ["M9", 520.000, 428.500], ["M9", 520.000, 432.500], ["M9", 520.000, 436.500], ["M9", 520.000, 440.500], ["M9", 520.000, 474.500], ["M9", 520.000, 478.500], ["M9", 520.000, 482.500], ["M9", 520.000, 486.500], ["M9", 520.000, 490.500]]
sources.VSS = [["M9", 45.000, 24.500], ["M9", 45.000, 28.500], ["M9", 45.000, 32.500], ["M9", 45.000, 36.500], ["M9", 45.000, 40.500], ["M9", 45.000, 74.500], ["M9", 45.000, 78.500], ["M9", 45.000, 82.500], ["M9", 45.000, 86.500], ["M9", 45.000, 90.500], ["M9", 45.000, 124.500], ["M9", 45.000, 128.500], ["M9", 45.000, 132.500], ["M9", 45.000, 136.500], ["M9", 45.000, 140.500], ["M9", 45.000, 174.500], ["M9", 45.000, 178.500], ["M9", 45.000, 182.500], ["M9", 45.000, 186.500], ["M9", 45.000, 190.500], ["M9", 45.000, 224.500], ["M9", 45.000, 228.500], ["M9", 45.000, 232.500], ["M9", 45.000, 236.500], ["M9", 45.000, 240.500], ["M9", 45.000, 274.500], ["M9", 45.000, 278.500], ["M9", 45.000, 282.500], ["M9", 45.000, 286.500], ["M9", 45.000, 290.500], ["M9", 45.000, 324.500], ["M9", 45.000, 328.500], ["M9", 45.000, 332.500], ["M9", 45.000, 336.500], ["M9", 45.000, 340.500], ["M9", 45.000, 374.500], ["M9", 45.000, 378.500], ["M9", 45.000, 382.500], ["M9", 45.000, 386.500], ["M9", 45.000, 390.500], ["M9", 45.000, 424.500], ["M9", 45.000, 428.500], ["M9", 45.000, 432.500], ["M9", 45.000, 436.500], ["M9", 45.000, 440.500], ["M9", 45.000, 474.500], ["M9", 45.000, 478.500], ["M9", 45.000, 482.500], ["M9", 45.000, 486.500], ["M9", 45.000, 490.500], ["M9", 95.000, 24.500], ["M9", 95.000, 28.500], ["M9", 95.000, 32.500], ["M9", 95.000, 36.500], ["M9", 95.000, 40.500], ["M9", 95.000, 74.500], ["M9", 95.000, 78.500], ["M9", 95.000, 82.500], ["M9", 95.000, 86.500], ["M9", 95.000, 90.500], ["M9", 95.000, 124.500], ["M9", 95.000, 128.500], ["M9", 95.000, 132.500], ["M9", 95.000, 136.500], ["M9", 95.000, 140.500], ["M9", 95.000, 174.500], ["M9", 95.000, 178.500], ["M9", 95.000, 182.500], ["M9", 95.000, 186.500], ["M9", 95.000, 190.500], ["M9", 95.000, 224.500], ["M9", 95.000, 228.500], ["M9", 95.000, 232.500], ["M9", 95.000, 236.500], ["M9", 95.000, 240.500], ["M9", 95.000, 274.500], ["M9", 95.000, 278.500], ["M9", 95.000, 282.500], ["M9", 95.000, 286.500], ["M9", 95.000, 290.500], ["M9", 95.000, 324.500], ["M9", 95.000, 328.500], ["M9", 95.000, 332.500], ["M9", 95.000, 336.500], ["M9", 95.000, 340.500], ["M9", 95.000, 374.500], ["M9", 95.000, 378.500], ["M9", 95.000, 382.500], ["M9", 95.000, 386.500], ["M9", 95.000, 390.500], ["M9", 95.000, 424.500], ["M9", 95.000, 428.500], ["M9", 95.000, 432.500], ["M9", 95.000, 436.500], ["M9", 95.000, 440.500], ["M9", 95.000, 474.500], ["M9", 95.000, 478.500], ["M9", 95.000, 482.500], ["M9", 95.000, 486.500], ["M9", 95.000, 490.500], ["M9", 145.000, 24.500], ["M9", 145.000, 28.500], ["M9", 145.000, 32.500], ["M9", 145.000, 36.500], ["M9", 145.000, 40.500], ["M9", 145.000, 74.500], ["M9", 145.000, 78.500], ["M9", 145.000, 82.500], ["M9", 145.000, 86.500], ["M9", 145.000, 90.500], ["M9", 145.000, 124.500], ["M9", 145.000, 128.500], ["M9", 145.000, 132.500], ["M9", 145.000, 136.500], ["M9", 145.000, 140.500], ["M9", 145.000, 174.500], ["M9", 145.000, 178.500], ["M9", 145.000, 182.500], ["M9", 145.000, 186.500], ["M9", 145.000, 190.500], ["M9", 145.000, 224.500], ["M9", 145.000, 228.500], ["M9", 145.000, 232.500], ["M9", 145.000, 236.500], ["M9", 145.000, 240.500], ["M9", 145.000, 274.500], ["M9", 145.000, 278.500], ["M9", 145.000, 282.500], ["M9", 145.000, 286.500], ["M9", 145.000, 290.500], ["M9", 145.000, 324.500], ["M9", 145.000, 328.500], ["M9", 145.000, 332.500], ["M9", 145.000, 336.500], ["M9", 145.000, 340.500], ["M9", 145.000, 374.500], ["M9", 145.000, 378.500], ["M9", 145.000, 382.500], ["M9", 145.000, 386.500], ["M9", 145.000, 390.500], ["M9", 145.000, 424.500], ["M9", 145.000, 428.500], ["M9", 145.000, 432.500], ["M9", 145.000, 436.500], ["M9", 145.000, 440.500], ["M9", 145.000, 474.500], ["M9", 145.000, 478.500], ["M9", 145.000, 482.500], ["M9", 145.000, 486.500], ["M9", 145.000, 490.500], ["M9", 195.000, 24.500], ["M9", 195.000, 28.500], ["M9", 195.000, 32.500], ["M9", 195.000, 36.500], ["M9", 195.000, 40.500], ["M9", 195.000, 74.500], ["M9", 195.000, 78.500], ["M9", 195.000, 82.500], ["M9", 195.000, 86.500], ["M9", 195.000, 90.500], ["M9", 195.000, 124.500], ["M9", 195.000, 128.500], ["M9", 195.000, 132.500], ["M9", 195.000, 136.500], ["M9", 195.000, 140.500], ["M9", 195.000, 174.500], ["M9", 195.000, 178.500], ["M9", 195.000, 182.500], ["M9", 195.000, 186.500], ["M9", 195.000, 190.500], ["M9", 195.000, 224.500], ["M9", 195.000, 228.500], ["M9", 195.000, 232.500], ["M9", 195.000, 236.500], ["M9", 195.000, 240.500], ["M9", 195.000, 274.500], ["M9", 195.000, 278.500], ["M9", 195.000, 282.500], ["M9", 195.000, 286.500], ["M9", 195.000, 290.500], ["M9", 195.000, 324.500], ["M9", 195.000, 328.500], ["M9", 195.000, 332.500], ["M9", 195.000, 336.500], ["M9", 195.000, 340.500], ["M9", 195.000, 374.500], ["M9", 195.000, 378.500], ["M9", 195.000, 382.500], ["M9", 195.000, 386.500], ["M9", 195.000, 390.500], ["M9", 195.000, 424.500], ["M9", 195.000, 428.500], ["M9", 195.000, 432.500], ["M9", 195.000, 436.500], ["M9", 195.000, 440.500], ["M9", 195.000, 474.500], ["M9", 195.000, 478.500], ["M9", 195.000, 482.500], ["M9", 195.000, 486.500], ["M9", 195.000, 490.500], ["M9", 245.000, 24.500], ["M9", 245.000, 28.500], ["M9", 245.000, 32.500], ["M9", 245.000, 36.500], ["M9", 245.000, 40.500], ["M9", 245.000, 74.500], ["M9", 245.000, 78.500], ["M9", 245.000, 82.500], ["M9", 245.000, 86.500], ["M9", 245.000, 90.500], ["M9", 245.000, 124.500], ["M9", 245.000, 128.500], ["M9", 245.000, 132.500], ["M9", 245.000, 136.500], ["M9", 245.000, 140.500], ["M9", 245.000, 174.500], ["M9", 245.000, 178.500], ["M9", 245.000, 182.500], ["M9", 245.000, 186.500], ["M9", 245.000, 190.500], ["M9", 245.000, 224.500], ["M9", 245.000, 228.500], ["M9", 245.000, 232.500], ["M9", 245.000, 236.500], ["M9", 245.000, 240.500], ["M9", 245.000, 274.500], ["M9", 245.000, 278.500], ["M9", 245.000, 282.500], ["M9", 245.000, 286.500], ["M9", 245.000, 290.500], ["M9", 245.000, 324.500], ["M9", 245.000, 328.500], ["M9", 245.000, 332.500], ["M9", 245.000, 336.500], ["M9", 245.000, 340.500], ["M9", 245.000, 374.500], ["M9", 245.000, 378.500], ["M9", 245.000, 382.500], ["M9", 245.000, 386.500], ["M9", 245.000, 390.500], ["M9", 245.000, 424.500], ["M9", 245.000, 428.500], ["M9", 245.000, 432.500], ["M9", 245.000, 436.500], ["M9", 245.000, 440.500], ["M9", 245.000, 474.500], ["M9", 245.000, 478.500], ["M9", 245.000, 482.500], ["M9", 245.000, 486.500], ["M9", 245.000, 490.500], ["M9", 295.000, 24.500], ["M9", 295.000, 28.500], ["M9", 295.000, 32.500], ["M9", 295.000, 36.500], ["M9", 295.000, 40.500], ["M9", 295.000, 74.500], ["M9", 295.000, 78.500], ["M9", 295.000, 82.500], ["M9", 295.000, 86.500], ["M9", 295.000, 90.500], ["M9", 295.000, 124.500], ["M9", 295.000, 128.500], ["M9", 295.000, 132.500], ["M9", 295.000, 136.500], ["M9", 295.000, 140.500], ["M9", 295.000, 174.500], ["M9", 295.000, 178.500], ["M9", 295.000, 182.500], ["M9", 295.000, 186.500], ["M9", 295.000, 190.500], ["M9", 295.000, 224.500], ["M9", 295.000, 228.500], ["M9", 295.000, 232.500], ["M9", 295.000, 236.500], ["M9", 295.000, 240.500], ["M9", 295.000, 274.500], ["M9", 295.000, 278.500], ["M9", 295.000, 282.500], ["M9", 295.000, 286.500], ["M9", 295.000, 290.500], ["M9", 295.000, 324.500], ["M9", 295.000, 328.500], ["M9", 295.000, 332.500], ["M9", 295.000, 336.500], ["M9", 295.000, 340.500], ["M9", 295.000, 374.500], ["M9", 295.000, 378.500], ["M9", 295.000, 382.500], ["M9", 295.000, 386.500], ["M9", 295.000, 390.500], ["M9", 295.000, 424.500], ["M9", 295.000, 428.500], ["M9", 295.000, 432.500], ["M9", 295.000, 436.500], ["M9", 295.000, 440.500], ["M9", 295.000, 474.500], ["M9", 295.000, 478.500], ["M9", 295.000, 482.500], ["M9", 295.000, 486.500], ["M9", 295.000, 490.500], ["M9", 345.000, 24.500], ["M9", 345.000, 28.500], ["M9", 345.000, 32.500], ["M9", 345.000, 36.500], ["M9", 345.000, 40.500], ["M9", 345.000, 74.500], ["M9", 345.000, 78.500], ["M9", 345.000, 82.500], ["M9", 345.000, 86.500], ["M9", 345.000, 90.500], ["M9", 345.000, 124.500], ["M9", 345.000, 128.500], ["M9", 345.000, 132.500], ["M9", 345.000, 136.500], ["M9", 345.000, 140.500], ["M9", 345.000, 174.500], ["M9", 345.000, 178.500], ["M9", 345.000, 182.500], ["M9", 345.000, 186.500], ["M9", 345.000, 190.500], ["M9", 345.000, 224.500], ["M9", 345.000, 228.500], ["M9", 345.000, 232.500], ["M9", 345.000, 236.500], ["M9", 345.000, 240.500], ["M9", 345.000, 274.500], ["M9", 345.000, 278.500], ["M9", 345.000, 282.500], ["M9", 345.000, 286.500], ["M9", 345.000, 290.500], ["M9", 345.000, 324.500], ["M9", 345.000, 328.500], ["M9", 345.000, 332.500], ["M9", 345.000, 336.500], ["M9", 345.000, 340.500], ["M9", 345.000, 374.500], ["M9", 345.000, 378.500], ["M9", 345.000, 382.500], ["M9", 345.000, 386.500], ["M9", 345.000, 390.500], ["M9", 345.000, 424.500], ["M9", 345.000, 428.500], ["M9", 345.000, 432.500], ["M9", 345.000, 436.500], ["M9", 345.000, 440.500], ["M9", 345.000, 474.500], ["M9", 345.000, 478.500], ["M9", 345.000, 482.500], ["M9", 345.000, 486.500], ["M9", 345.000, 490.500], ["M9", 395.000, 24.500], ["M9", 395.000, 28.500], ["M9", 395.000, 32.500], ["M9", 395.000, 36.500], ["M9", 395.000, 40.500], ["M9", 395.000, 74.500], ["M9", 395.000, 78.500], ["M9", 395.000, 82.500], ["M9", 395.000, 86.500], ["M9", 395.000, 90.500], ["M9", 395.000, 124.500], ["M9", 395.000, 128.500], ["M9", 395.000, 132.500], ["M9", 395.000, 136.500], ["M9", 395.000, 140.500], ["M9", 395.000, 174.500], ["M9", 395.000, 178.500], ["M9", 395.000, 182.500], ["M9", 395.000, 186.500], ["M9", 395.000, 190.500], ["M9", 395.000, 224.500], ["M9", 395.000, 228.500], ["M9", 395.000, 232.500], ["M9", 395.000, 236.500], ["M9", 395.000, 240.500], ["M9", 395.000, 274.500], ["M9", 395.000, 278.500], ["M9", 395.000, 282.500], ["M9", 395.000, 286.500], ["M9", 395.000, 290.500], ["M9", 395.000, 324.500], ["M9", 395.000, 328.500], ["M9", 395.000, 332.500], ["M9", 395.000, 336.500], ["M9", 395.000, 340.500], ["M9", 395.000, 374.500], ["M9", 395.000, 378.500], ["M9", 395.000, 382.500], ["M9", 395.000, 386.500], ["M9", 395.000, 390.500], ["M9", 395.000, 424.500], ["M9", 395.000, 428.500], ["M9", 395.000, 432.500], ["M9", 395.000, 436.500], ["M9", 395.000, 440.500], ["M9", 395.000, 474.500], ["M9", 395.000, 478.500], ["M9", 395.000, 482.500], ["M9", 395.000, 486.500], ["M9", 395.000, 490.500], ["M9", 445.000, 24.500], ["M9", 445.000, 28.500], ["M9", 445.000, 32.500], ["M9", 445.000, 36.500], ["M9", 445.000, 40.500], ["M9", 445.000, 74.500], ["M9", 445.000, 78.500], ["M9", 445.000, 82.500], ["M9", 445.000, 86.500], ["M9", 445.000, 90.500], ["M9", 445.000, 124.500], ["M9", 445.000, 128.500], ["M9", 445.000, 132.500], ["M9", 445.000, 136.500], ["M9", 445.000, 140.500], ["M9", 445.000, 174.500], ["M9", 445.000, 178.500], ["M9", 445.000, 182.500], ["M9", 445.000, 186.500], ["M9", 445.000, 190.500], ["M9", 445.000, 224.500], ["M9", 445.000, 228.500], ["M9", 445.000, 232.500], ["M9", 445.000, 236.500], ["M9", 445.000, 240.500], ["M9", 445.000, 274.500], ["M9", 445.000, 278.500], ["M9", 445.000, 282.500], ["M9", 445.000, 286.500], ["M9", 445.000, 290.500], ["M9", 445.000, 324.500], ["M9", 445.000, 328.500], ["M9", 445.000, 332.500], ["M9", 445.000, 336.500], ["M9", 445.000, 340.500], ["M9", 445.000, 374.500], ["M9", 445.000, 378.500], ["M9", 445.000, 382.500], ["M9", 445.000, 386.500], ["M9", 445.000, 390.500], ["M9", 445.000, 424.500], ["M9", 445.000, 428.500], ["M9", 445.000, 432.500], ["M9", 445.000, 436.500], ["M9", 445.000, 440.500], ["M9", 445.000, 474.500], ["M9", 445.000, 478.500], ["M9", 445.000, 482.500], ["M9", 445.000, 486.500], ["M9", 445.000, 490.500], ["M9", 495.000, 24.500], ["M9", 495.000, 28.500], ["M9", 495.000, 32.500], ["M9", 495.000, 36.500], ["M9", 495.000, 40.500], ["M9", 495.000, 74.500], ["M9", 495.000, 78.500], ["M9", 495.000, 82.500], ["M9", 495.000, 86.500], ["M9", 495.000, 90.500], ["M9", 495.000, 124.500], ["M9", 495.000, 128.500], ["M9", 495.000, 132.500], ["M9", 495.000, 136.500], ["M9", 495.000, 140.500], ["M9", 495.000, 174.500], ["M9", 495.000, 178.500], ["M9", 495.000, 182.500], ["M9", 495.000, 186.500], ["M9", 495.000, 190.500], ["M9", 495.000, 224.500], ["M9", 495.000, 228.500], ["M9", 495.000, 232.500], ["M9", 495.000, 236.500], ["M9", 495.000, 240.500], ["M9", 495.000, 274.500], ["M9", 495.000, 278.500], ["M9", 495.000, 282.500], ["M9", 495.000, 286.500], ["M9", 495.000, 290.500], ["M9", 495.000, 324.500], ["M9", 495.000, 328.500], ["M9", 495.000, 332.500], ["M9", 495.000, 336.500], ["M9", 495.000, 340.500], ["M9", 495.000, 374.500], ["M9", 495.000, 378.500], ["M9", 495.000, 382.500], ["M9", 495.000, 386.500], ["M9", 495.000, 390.500], ["M9", 495.000, 424.500], ["M9", 495.000, 428.500], ["M9", 495.000, 432.500], ["M9", 495.000, 436.500], ["M9", 495.000, 440.500], ["M9", 495.000, 474.500], ["M9", 495.000, 478.500], ["M9", 495.000, 482.500], ["M9", 495.000, 486.500], ["M9", 495.000, 490.500], ["M9", 545.000, 24.500], ["M9", 545.000, 28.500], ["M9", 545.000, 32.500], ["M9", 545.000, 36.500], ["M9", 545.000, 40.500], ["M9", 545.000, 74.500], ["M9", 545.000, 78.500], ["M9", 545.000, 82.500], ["M9", 545.000, 86.500], ["M9", 545.000, 90.500], ["M9", 545.000, 124.500], ["M9", 545.000, 128.500], ["M9", 545.000, 132.500], ["M9", 545.000, 136.500], ["M9", 545.000, 140.500], ["M9", 545.000, 174.500], ["M9", 545.000, 178.500], ["M9", 545.000, 182.500], ["M9", 545.000, 186.500], ["M9", 545.000, 190.500], ["M9", 545.000, 224.500], ["M9", 545.000, 228.500], ["M9", 545.000, 232.500], ["M9", 545.000, 236.500], ["M9", 545.000, 240.500], ["M9", 545.000, 274.500], ["M9", 545.000, 278.500], ["M9", 545.000, 282.500], ["M9", 545.000, 286.500], ["M9", 545.000, 290.500], ["M9", 545.000, 324.500], ["M9", 545.000, 328.500], ["M9", 545.000, 332.500], ["M9", 545.000, 336.500], ["M9", 545.000, 340.500], ["M9", 545.000, 374.500], ["M9", 545.000, 378.500], ["M9", 545.000, 382.500], ["M9", 545.000, 386.500], ["M9", 545.000, 390.500], ["M9", 545.000, 424.500], ["M9", 545.000, 428.500], ["M9", 545.000, 432.500], ["M9", 545.000, 436.500], ["M9", 545.000, 440.500], ["M9", 545.000, 474.500], ["M9", 545.000, 478.500], ["M9", 545.000, 482.500], ["M9", 545.000, 486.500], ["M9", 545.000, 490.500]]
