# After the repair on the built tree
source [file join [file dirname [info script]] clock_tree_done.tcl]
source [file join [file dirname [info script]] merge_repeaters.tcl]
detailed_placement
check_placement -verbose
