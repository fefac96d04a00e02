# Control pins
source $::env(COMMON_DIR)/floorplan_procs.tcl

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]

# South edge: requests and credits between the two macro groups, under the
# top's request port registers
set gap_from 0
set gap_to 0
foreach stretch [open_stretches bottom] {
  lassign $stretch from to
  if {$to - $from > $gap_to - $gap_from} {
    lassign $stretch gap_from gap_to
  }
}
place_edge_pins bottom [expr {$gap_from + 1}] [expr {$gap_to - 1}] \
  [ports_in_order req_credit req_valid req_op* req_addr* req_pc* req_src* req_id* clk rst_n \
     rsp_credit wbuf_lines* wbuf_head_full wbuf_pop wbuf_bank*]

# North edge: banks 0 and 1 to the west, 2 and 3 to the east, and the query,
# register, BIST and scan signals in the middle, where they leave through
# the channel between the second and the third bank.
proc bank_status {bank} {
  set names {}
  foreach {field bits} {valid 1 entry 3 hit 1 found 1 invalid 1 way 4 tag 27 parity 1} {
    for {set i [expr {$bank * $bits}]} {$i < ($bank + 1) * $bits} {incr i} {
      lappend names "sts_$field\[$i\]"
    }
  }
  return $names
}

set command [ports_in_order cmd_op* cmd_addr* cmd_src* cmd_id* cmd_full cmd_way* cmd_touch \
  cmd_exclude* cmd_epb cmd_drop cmd_entry*]
set half [expr {[llength $command] / 2}]
set west [concat [bank_status 0] {cmd_valid[0]} [bank_status 1] {cmd_valid[1]} [lrange $command 0 [expr {$half - 1}]]]
set east [concat [lrange $command $half end] {cmd_valid[2]} [bank_status 2] {cmd_valid[3]} [bank_status 3]]

set scan {}
for {set i 0} {$i < [llength [get_ports scan_in*]]} {incr i} {
  lappend scan "scan_in\[$i\]" "scan_out\[$i\]"
}
set middle [concat [ports_in_order qry_valid qry_kind* qry_addr* qry_qid* qry_credit qry_rsp_valid qry_rsp* \
  ready err_* pred_drops* mbist_en bist_* scan_en] $scan]

set middle_width [expr {0.25 * [llength $middle]}]
set middle_from [expr {($width - $middle_width) / 2}]
set middle_to [expr {($width + $middle_width) / 2}]
place_edge_pins top 1.0 $middle_from $west
place_edge_pins top $middle_from $middle_to $middle
place_edge_pins top $middle_to [expr {$width - 1.0}] $east
