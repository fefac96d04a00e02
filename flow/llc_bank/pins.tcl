# Bank pins
source $::env(COMMON_DIR)/floorplan_procs.tcl

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set middle [expr {$width / 2}]

# South edge: data buses as bit slices, the command entry in the middle
# Each byte of the write bus sits beside the same byte of the response, so
# the merge and the pair select of one bit stay in one column.
proc data_slice {first last} {
  set names {}
  for {set byte $first} {$byte <= $last} {incr byte} {
    lappend names "wbus_be\[$byte\]"
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      lappend names "wbus_data\[$bit\]" "bresp_data\[$bit\]"
    }
  }
  return $names
}

set entry [ports_in_order clk rst_n cmd_* wbus_valid sts_* bresp_valid bresp_kind* bresp_src* bresp_id*]
set entry_left [expr {$middle - 0.1 * [llength $entry]}]
set entry_right [expr {$middle + 0.1 * [llength $entry]}]
place_edge_pins bottom 1.0 $entry_left [data_slice 0 15]
place_edge_pins bottom $entry_left $entry_right $entry
place_edge_pins bottom $entry_right [expr {$width - 1.0}] [data_slice 16 31]

# North edge: test ports over the two channels
# Scan chains enter over the west channel and leave over the east one, in
# the order of their strips (scan.tcl).
lassign [open_stretches top] west east
lassign $west west_from west_to
lassign $east east_from east_to
set scan_in [ports_in_order scan_in*]
set scan_out [lreverse [ports_in_order scan_out*]]
place_edge_pins top [expr {$west_from + 1}] [expr {$west_to - 1}] \
  [concat $scan_in [ports_in_order mbist_en bist_*]]
place_edge_pins top [expr {$east_from + 1}] [expr {$east_to - 1}] \
  [concat [ports_in_order scan_en] $scan_out]
