# Slow-corner timing of a placed database in the mode of SIGNOFF_MODE
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "Mode $::env(SIGNOFF_MODE), slow corner, [file tail $::env(LAYOUT_IN)]"
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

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

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
