# Timing view of one corner (VIEW_CORNER) and the abstract of a routed partition
# One corner is loaded at a time: with both, the fast view took the slow
# corner's clock-to-output and hid hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)

# The constraints leave out set_driving_cell here, which would otherwise
# add the clock port's driver to every arc of the view. The BIST paths
# stay timed, as in the flow.
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(COMMON_DIR)/flow_modes.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_LIB)

# The worst setup and hold slack at each port against its budget, from
# which the top's flow derives the budget view (scripts/budget_view.py).
# A port without a timed path (INF) is written as such.
if {[info exists ::env(VIEW_SLACK)]} {
  set out [open $::env(VIEW_SLACK) w]
  puts $out "# [file tail $::env(VIEW_LIB)]: worst slack at each port in ps, written by write_views.tcl"
  puts $out "port\tdirection\tslack_max\tslack_min"
  set rows {}
  foreach port [get_ports *] {
    lappend rows [join [list [get_full_name $port] [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]] "\t"]
  }
  puts $out [join [lsort $rows] "\n"]
  close $out
}
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
