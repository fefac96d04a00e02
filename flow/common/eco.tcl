# Timing ECO on the routed partition
# Reads the finished database with its extracted wires, repairs hold and
# setup, and routes again only what the repair touched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

puts "Before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair
# A level may ask for more hold margin (ECO_HOLD_MARGIN, ps) than the
# flow's own, and for a bound on signal wire length (ECO_MAX_WIRE_LENGTH,
# um), where sign-off has read its layout worse than the flow's final
# report did.
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
# A level may also keep a setup margin (ECO_SETUP_MARGIN, ps) in the
# setup repair, and the hold repair then stops short of taking setup below
# it, where the flow's report of the stage reads setup worse than this
# session does after its own extraction. The hold margin is then not met
# where setup blocks it.
set setup_margin 0
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set wire_bound {}
if {[info exists ::env(ECO_MAX_WIRE_LENGTH)]} {
  set wire_bound [list -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)]
}
puts "ECO: hold margin $hold_margin ps, setup margin $setup_margin ps, wire bound [expr {[llength $wire_bound] ? "[lindex $wire_bound 1] um" : "none"}]"
# The level's barred cells stay barred, as in the flow's own repairs.
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
source [file join [file dirname [info script]] share_ties.tcl]
# Slew and load limits hold in every mode, but the flow's constraints hold
# scan_en at 0, and the flow's timer gives a constant net no slew: on the
# top of the run at e808631 a BUFx2 drove 24 scan enable pins at 0.36 ns at
# SS, which the flow never saw. The repair of slew and load sees scan_en
# free, and the timing repair holds it again.
set held [get_ports -quiet scan_en]
if {[llength $held]} {
  unset_case_analysis $held
}
repair_design {*}$wire_bound
if {[llength $held]} {
  set_case_analysis 0 $held
}
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
source [file join [file dirname [info script]] merge_repeaters.tcl]
detailed_placement
check_placement -verbose
global_route -end_incremental

# Wires of the touched nets
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# Results
write_db $::env(RESULTS_DIR)/7_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_eco.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog $::env(RESULTS_DIR)/7_eco.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/7_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/7_eco.spef

puts "After the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
