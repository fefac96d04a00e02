# Timing of a saved stage at both corners, in the mode of SIGNOFF_MODE
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_IN)

# Behind the clock tree the port delays count from its mean arrival.
set built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {$built} {
  set_propagated_clock [all_clocks]
}

# Parasitics of the stage
switch -glob $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  extracted {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  }
  *.spef {
    read_spef -corner slow $::env(PARASITICS)
    read_spef -corner fast $::env(PARASITICS)
  }
}

puts "Mode $::env(SIGNOFF_MODE), [file tail $::env(LAYOUT_IN)], parasitics [file tail $::env(PARASITICS)]"
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
if {$built} {
  report_clock_latency -digits 1
  report_clock_skew -digits 1
}

# Threshold flavors
set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
    incr cells
  }
}
puts "Cells $cells: [dict get $counts R] RVT, [dict get $counts L] LVT, [dict get $counts SL] SLVT ([format %.1f [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]%)"

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
