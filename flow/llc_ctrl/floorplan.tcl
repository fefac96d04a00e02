# Control macros: the predictor's five regfiles in a row along the south edge
# The row is split around the middle of the edge, where the request pins
# come in, and every macro is turned so that its pins face north into the
# logic.
source $::env(COMMON_DIR)/floorplan_procs.tcl

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getCoreArea] dx]]
set bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]

proc turned_width {master} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getHeight]]
}

set counters [lindex [macros_of fakeregfile_64x64] 0]
set history [macros_of fakeregfile_32x46]
set counter_width [turned_width fakeregfile_64x64]
set history_width [turned_width fakeregfile_32x46]

# West group: the counters and the first history macro
place_macro -macro_name $counters -location [list 0 $bottom] -orientation R270 -exact
place_macro -macro_name [lindex $history 0] -location [list $counter_width $bottom] -orientation R270 -exact

# East group: the other three history macros, up to the east edge
set x [expr {$width - 3 * $history_width}]
foreach name [lrange $history 1 end] {
  place_macro -macro_name $name -location [list $x $bottom] -orientation R270 -exact
  set x [expr {$x + $history_width}]
}

foreach name [concat $counters $history] {
  [$block findInst $name] setPlacementStatus FIRM
}
