# Static IR drop of the placed slice at the slow corner, fed from the bumps
# Each partition draws the power of MACRO_POWER, all at once, which bounds
# both the functional and the BIST mode. The voltages of every cell pin go
# to ir_VDD.csv and ir_VSS.csv among the reports.
source [file join [file dirname [info script]] bumps.tcl]

foreach {master power} $::env(MACRO_POWER) {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $power
    }
  }
}

set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
foreach {net volts} [list VDD $supply VSS 0.0] {
  set sources [file join $::env(RESULTS_DIR) bumps_$net.csv]
  set channel [open $sources w]
  foreach point [bump_feed_points $net $width $height] {
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" {*}$point $::bump_strap $volts]
  }
  close $channel
  analyze_power_grid -net $net -corner slow -vsrc $sources -voltage_file [file join $::env(REPORTS_DIR) ir_$net.csv]
}
