# Bank macros: four columns of data macros standing on the two tag macros
source $::env(COMMON_DIR)/floorplan_procs.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]
set width [ord::dbu_to_microns [$core dx]]

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

set data_macros [macros_of fakeram_256x128]
set tag_macros [macros_of fakeram7_64x256]
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram7_64x256] tag_width tag_height

# Columns reach the north edge of the rows, and the outer two stand on the
# tags. The M4 pins on the macros' edges need their columns on the M4
# pitch, which leaves a few nanometres above the top macro. Stacked macros
# keep ten M4 tracks apart: abutted, the wire into the lowest pin of one
# came too close to the macro below.
set gap [on_pitch 0.5 M4]
set column_bottom [on_pitch [expr {$core_top - 4 * $data_height - 3 * $gap}] M4]
set tag_bottom [expr {$column_bottom - $gap - $tag_height}]
set channel [expr {($width - 4 * $data_width) / 2}]

# Data macros
# Macros 2k and 2k+1 hold the low and high half of a beat of pair k. Pairs
# 0 to 3 face each other across the west channel, 4 to 7 across the east
# one, and the fakeram pins on the left edge face the channel in the
# mirrored columns.
set column_x [list 0 [expr {$data_width + $channel}] [expr {2 * $data_width + $channel}] [expr {$width - $data_width}]]
set column_orient {MY R0 MY R0}
set index 0
foreach name $data_macros {
  set pair [expr {$index / 2}]
  set column [expr {2 * ($pair / 4) + $index % 2}]
  set row [expr {$pair % 4}]
  set location [list [lindex $column_x $column] [expr {$column_bottom + $row * ($data_height + $gap)}]]
  place_macro -macro_name $name -location $location -orientation [lindex $column_orient $column] -exact
  incr index
}

# Tag macros
# Ways 0 to 7 in the south-west corner and 8 to 15 in the south-east, pins
# facing the command entry between them.
place_macro -macro_name [lindex $tag_macros 0] -location [list 0 $tag_bottom] -orientation MY -exact
place_macro -macro_name [lindex $tag_macros 1] -location [list [expr {$width - $tag_width}] $tag_bottom] -orientation R0 -exact

foreach name [concat $data_macros $tag_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}
