# Slice pins
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]

# Port names of each pattern in bit order, the patterns in the order given
proc ports_in_order {args} {
  set names {}
  foreach pattern $args {
    set bits [lmap port [get_ports -quiet $pattern] {get_name $port}]
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Spreads pins evenly along a stretch of the south or north edge, in order
proc place_edge_pins {edge from to names} {
  set die_top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  set step [expr {double($to - $from) / [llength $names]}]
  if {$step < 0.1} {
    error "[llength $names] pins do not fit between $from and $to um on the $edge edge"
  }
  set y [expr {$edge eq "bottom" ? 0.0 : $die_top}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $position $y] -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# {x0 y0 x1 y1} of each partition, in um, by instance name
set extents {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set extents [$inst getName] [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $dbu}]
  }
}
lassign [dict get $extents u_ctrl] ctrl_x0 - ctrl_x1 -

# South edge
# Control stands over the middle of the edge on its strip of rows. The
# requests, their credit, the response credit, the clock and the reset go
# straight up to control's pins of the same name, so each stands right
# under its pin and its port register in the strip between them. The
# write data pins lie west of control and the responses east of it, with
# their port registers in the strips beside it.
set ctrl [$block findInst u_ctrl]
set ctrl_bottom [[$ctrl getBBox] yMin]
set under_ctrl {}
foreach iterm [$ctrl getITerms] {
  set name [[$iterm getMTerm] getName]
  set box [$iterm getBBox]
  if {[$box yMin] == $ctrl_bottom && [$block findBTerm $name] ne "NULL"} {
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    lappend under_ctrl $name
  }
}

set margin 2.0
set south_west [ports_in_order wdat_*]
set south_east [lmap name [ports_in_order rsp_valid rsp_kind* rsp_src* rsp_id* rsp_data* rsp_credit] {
  if {$name in $under_ctrl} continue
  set name
}]
place_edge_pins bottom $margin [expr {$ctrl_x0 - $margin}] $south_west
place_edge_pins bottom [expr {$ctrl_x1 + $margin}] [expr {$width - $margin}] $south_east

# North edge
# Each bank's scan ports stand over the two channels between its data
# columns, where the bank has its own test pins. The register port takes
# the middle of u_bank1, the query port and the test enables the channel
# between u_bank1 and u_bank2 (the way to control), and the top's own
# chains the middle of u_bank2.
proc bank_span {name from to} {
  upvar extents extents
  lassign [dict get $extents $name] x0 - x1 -
  set span [expr {$x1 - $x0}]
  return [list [expr {$x0 + $from * $span}] [expr {$x0 + $to * $span}]]
}

proc scan_pairs {first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

foreach bank {0 1 2 3} {
  set first [expr {16 * $bank}]
  place_edge_pins top {*}[bank_span u_bank$bank 0.13 0.36] [scan_pairs $first [expr {$first + 7}]]
  place_edge_pins top {*}[bank_span u_bank$bank 0.64 0.87] [scan_pairs [expr {$first + 8}] [expr {$first + 15}]]
}

place_edge_pins top {*}[bank_span u_bank1 0.38 0.62] [ports_in_order cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*]

set query_from [lindex [bank_span u_bank1 0.89 1.0] 0]
set query_to [lindex [bank_span u_bank2 0.0 0.11] 1]
place_edge_pins top $query_from $query_to \
  [concat [ports_in_order qry_valid qry_kind* qry_addr* qry_qid* qry_credit qry_rsp_valid qry_rsp*] \
    [ports_in_order mbist_en scan_en] [scan_pairs 64 73]]

place_edge_pins top {*}[bank_span u_bank2 0.38 0.62] [scan_pairs 74 89]

# Ring, west in and east out
# Bit i enters and leaves at the same height on both edges, counting down
# from the top of the die, so that neighbouring slices join by abutment.
# Two M4 tracks apart, the 288 bits take the top 28 um of each side.
set ring_top [expr {$height - 1.0}]
set ring_step 0.096
set ring_in [ports_in_order ring_in_data*]
set ring_out [ports_in_order ring_out_data*]
foreach name_in $ring_in name_out $ring_out {
  regexp {\[([0-9]+)\]} $name_in -> bit
  set y [expr {$ring_top - $bit * $ring_step}]
  place_pin -pin_name $name_in -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $name_out -layer M4 -location [list $width $y] -force_to_die_boundary
}

puts "Pins: [llength [$block getBTerms]] ports placed"
