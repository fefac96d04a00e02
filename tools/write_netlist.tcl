read_db $::env(LAYOUT_IN)
write_verilog $::env(NETLIST_OUT)
