# Control scan chains
# The flops are cut into strips across the die, one for each port pair and
# in the order of the pairs along the north edge. Each chain leaves its
# scan_in, runs down the outer half of its strip and back up the half nearer
# the middle of the die, where its scan_out is.
source $::env(COMMON_DIR)/scan_chains.tcl

set block [ord::get_db_block]

set pairs {}
foreach port [get_ports scan_in*] {
  regexp {\[([0-9]+)\]} [get_name $port] -> index
  set box [[lindex [[$block findBTerm [get_name $port]] getBPins] 0] getBBox]
  lappend pairs [list $index [$box xCenter]]
}
set pairs [lsort -integer -index 1 $pairs]

set strips [equal_runs [lsort -integer -index 1 [scan_flops]] [llength $pairs]]

set indexes {}
set chains {}
set middle [expr {[[$block getDieArea] dx] / 2}]
foreach pair $pairs strip $strips {
  set half [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$half - 1}]]
  set east [lrange $strip $half end]
  if {[lindex $strip $half 1] < $middle} {
    set outer $west
    set inner $east
  } else {
    set outer [lreverse $east]
    set inner [lreverse $west]
  }
  lappend indexes [lindex $pair 0]
  lappend chains [concat [lsort -integer -decreasing -index 2 $outer] [lsort -integer -index 2 $inner]]
}

stitch_chains $indexes $chains
