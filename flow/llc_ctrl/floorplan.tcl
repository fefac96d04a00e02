# Control macros: the predictor's five regfiles standing on the south edge
# Their pins run up one side on M4 at every other track and are reached
# along the M4 tracks, so each macro stands upright with its pins towards a
# strip of logic. Laid on their sides, the pins could only be reached from
# M5 and the router did not close. The counters and the first history
# macro stand at the west end facing east, the other three history macros
# at the east end facing west, and the request pins come in through the
# open middle of the edge.
source $::env(COMMON_DIR)/floorplan_procs.tcl

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getCoreArea] dx]]
set bottom [on_pitch [ord::dbu_to_microns [[$block getCoreArea] yMin]] M4 up]

proc master_width {master} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
}

set counters [lindex [macros_of fakeregfile_64x64] 0]
set history [macros_of fakeregfile_32x46]
set counter_width [master_width fakeregfile_64x64]
set history_width [master_width fakeregfile_32x46]

# Each macro's pins face a strip of logic 9.6 um wide, or the open middle.
set strip 9.6

# West group: the counters and the first history macro, pins east
place_macro -macro_name $counters -location [list 0 $bottom] -orientation MY -exact
place_macro -macro_name [lindex $history 0] -location [list [expr {$counter_width + $strip}] $bottom] -orientation MY -exact

# East group: the other three history macros, pins west
set x [expr {$width - $history_width}]
foreach name [lreverse [lrange $history 1 end]] {
  place_macro -macro_name $name -location [list $x $bottom] -orientation R0 -exact
  set x [expr {$x - $history_width - $strip}]
}

foreach name [concat $counters $history] {
  [$block findInst $name] setPlacementStatus FIRM
}
