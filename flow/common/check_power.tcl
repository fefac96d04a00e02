# Supply checks
# Every supply pin must be joined to its net once the global connections
# have run, and each supply net must be one connected grid.
global_connect

set block [ord::get_db_block]
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  puts "Supply check: [llength $unconnected] unconnected supply pins, first [lrange $unconnected 0 9]"
  error "[llength $unconnected] supply pins are unconnected"
}

# The cells are not on their rows yet at either stage that runs this, so
# the grid is checked as a floorplan.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName] -floorplanning \
      -error_file $::env(REPORTS_DIR)/power_grid_[$net getName].rpt
  }
}
puts "Supply check: every supply pin joined, grid connected"
