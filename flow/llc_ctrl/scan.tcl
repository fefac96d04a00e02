# Control scan chains
# The flops are cut into strips across the die, one for each port pair and
# in the order of the pairs along the north edge. Each chain leaves its
# scan_in, runs down the west half of its strip and back up the east half to
# its scan_out.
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
foreach pair $pairs strip $strips {
  set half [expr {[llength $strip] / 2}]
  lappend indexes [lindex $pair 0]
  lappend chains [concat \
    [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -index 2 [lrange $strip $half end]]]
}

stitch_chains $indexes $chains
