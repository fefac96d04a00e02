# Hardened partitions, from their own runs
[[macro]]
name = "llc_bank"
lef = "build/llc_bank/final/llc_bank.lef"
gds = "build/llc_bank/final/final.gds"
lib = { slow = "build/llc_bank/final/llc_bank_slow.lib", typical = "build/llc_bank/final/llc_bank_typical.lib", fast = "build/llc_bank/final/llc_bank_fast.lib" }

[[macro]]
name = "llc_ctrl"
lef = "build/llc_ctrl/final/llc_ctrl.lef"
gds = "build/llc_ctrl/final/final.gds"
lib = { slow = "build/llc_ctrl/final/llc_ctrl_slow.lib", typical = "build/llc_ctrl/final/llc_ctrl_typical.lib", fast = "build/llc_ctrl/final/llc_ctrl_fast.lib" }
