# Constraints of one mode (SIGNOFF_MODE) on a routed database, as sign-off reads them
# The parasitics go in before the constraints, so that the port delays
# count from the register nearest the mean clock arrival of the routed
# tree at the slow corner.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)
read_spef $::env(SPEF_IN)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_sdc -digits 4 $::env(SDC_OUT)
