# Worst minimum-delay path to every endpoint of a routed level, in one mode at one corner,
# for scripts/hold_trace.py. Paths from input ports are also written with their clock paths
# expanded, so that the capturing clock can be set against the input delay's reference.

foreach lef $::env(TRACE_LEFS) {
  read_lef $lef
}
foreach lib $::env(TRACE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TRACE_NETLIST)
link_design $::env(TRACE_LEVEL)
read_spef $::env(TRACE_SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(TRACE_MODE)
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format full -digits 1 > $::env(TRACE_PATHS)

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk cfg_clk mbist_en scan_en}} {
    lappend inputs $port
  }
}
report_checks -path_delay min -from $inputs -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format full_clock_expanded -digits 1 > $::env(TRACE_INPUTS)
puts "hold trace written"
