# Partition synthesis at the slow corner, run by tools/stages.mk as
#   gatesyn tools/synth.tcl NETLIST
# with the flow's variables in the environment.

set netlist [lindex $argv 0]
set reports $::env(REPORTS_DIR)

# Libraries
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# Scan flops come in after the floorplan, so none are mapped here, and the
# delay cells serve the hold repair alone.
set_dont_use [concat $::env(DONT_USE_CELLS) SDF* HB*]
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT) -per_port
set_port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]

# Registers as written, for the sign-off check against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)

read_sdc $::env(SDC_FILE)

# Time the BIST multiplexers as well: the functional mode holds mbist_en at 0.
unset_case_analysis [get_ports mbist_en]

synthesize -effort high

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_netlist $netlist
