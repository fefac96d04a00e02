# Bank scan chains
# The chains are nested U shapes: each enters at its scan_in over the west
# channel, runs down a strip of that channel, east through the south region
# and up a strip of the east channel to its scan_out. Chain 0 takes the
# outer strips and chain 15 the inner ones, so no two chains cross.
source $::env(COMMON_DIR)/scan_chains.tcl

set block [ord::get_db_block]
set middle [expr {[[$block getDieArea] dx] / 2}]

# Bottom of the data columns
set column_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set column_bottom [expr {min($column_bottom, [[$inst getBBox] yMin])}]
  }
}

set west {}
set south {}
set east {}
foreach flop [scan_flops] {
  lassign $flop inst x y
  if {$y < $column_bottom} {
    lappend south $flop
  } elseif {$x < $middle} {
    lappend west $flop
  } else {
    lappend east $flop
  }
}

set count [llength [get_ports scan_in*]]
set west_strips [equal_runs [lsort -integer -index 1 $west] $count]
set south_strips [equal_runs [lsort -integer -index 2 $south] $count]
set east_strips [equal_runs [lsort -integer -decreasing -index 1 $east] $count]

set indexes {}
set chains {}
for {set i 0} {$i < $count} {incr i} {
  lappend indexes $i
  lappend chains [concat \
    [lsort -integer -decreasing -index 2 [lindex $west_strips $i]] \
    [lsort -integer -index 1 [lindex $south_strips $i]] \
    [lsort -integer -index 2 [lindex $east_strips $i]]]
}

stitch_chains $indexes $chains
