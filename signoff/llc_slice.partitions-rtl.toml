# The partitions before their views exist, as black boxes with their RTL's ports
[[macro]]
name = "llc_bank"

[[macro]]
name = "llc_ctrl"
