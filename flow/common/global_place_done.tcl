# After global placement: scan chains, then the checks on the stitched netlist
source $::env(SCAN_TCL)
source $::env(COMMON_DIR)/check_power.tcl
source $::env(COMMON_DIR)/check_constraints.tcl
