# After the repairs on global routes
# Only the nets that the merge touched are routed again.
global_route -start_incremental
source [file join [file dirname [info script]] merge_repeaters.tcl]
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
