# Partition placement: four banks in a row over control
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

# Placement grid
# A partition's pins and tracks line up with the top's when its origin is a
# whole number of M4 and M5 pitches (0.048 um) from the die's, and its
# rows stay on the sites (0.054 um) and rows (0.27 um) of the top.
set x_grid 0.432
set y_grid 2.16

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set banks [instances_of llc_bank]
set controls [instances_of llc_ctrl]
if {[llength $banks] != 4 || [llength $controls] != 1} {
  error "expected four llc_bank and one llc_ctrl, found [llength $banks] and [llength $controls]"
}
lassign [master_size llc_bank] bank_width bank_height
lassign [master_size llc_ctrl] ctrl_width ctrl_height

# Control
# It stands at the middle of the south edge, under the south band and
# between the write data and response port registers. A strip of 24 rows
# below it holds the request port registers, between the request pins of
# the die and control's own on its south edge.
set strip 6.48
set ctrl_x [snap [expr {($width - $ctrl_width) / 2}] $x_grid]
place_macro -macro_name [lindex $controls 0] -location [list $ctrl_x $strip] -orientation R0 -exact

# Banks
# u_bank0 to u_bank3 from west to east, their pins facing the south band.
# The north band above them keeps about 23 um for the ring stages, the BIST
# controller, the register block and the query port registers, and the
# south band gets the rest, about 40 um.
set north_band 23.0
set channel 10.0
set bank_y [expr {floor(($height - $north_band - $bank_height) / $y_grid) * $y_grid}]
set bank_pitch [expr {ceil(($bank_width + $channel) / $x_grid) * $x_grid}]
set row_width [expr {3 * $bank_pitch + $bank_width}]
set bank_x [snap [expr {($width - $row_width) / 2}] $x_grid]
foreach name $banks {
  place_macro -macro_name $name -location [list $bank_x $bank_y] -orientation R0 -exact
  set bank_x [expr {$bank_x + $bank_pitch}]
}

foreach name [concat $banks $controls] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Channels
# Only the channel between u_bank1 and u_bank2 takes cells: the query,
# register, BIST and scan paths between the north band and control run
# through it and need repeaters on the way. The other channels and the
# strips beside the outer banks stay plain. Their blockages are soft,
# since the end caps of their rows stand under them.
set bank_top [expr {$bank_y + $bank_height}]
set gaps {}
set previous_x 0.0
foreach name $banks {
  set bank_x0 [ord::dbu_to_microns [[[$block findInst $name] getBBox] xMin]]
  lappend gaps [list $previous_x $bank_x0]
  set previous_x [expr {$bank_x0 + $bank_width}]
}
lappend gaps [list $previous_x $width]
foreach gap [lreplace $gaps 2 2] {
  lassign $gap gap_x0 gap_x1
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $gap_x0] [ord::microns_to_dbu $bank_y] \
    [ord::microns_to_dbu $gap_x1] [ord::microns_to_dbu $bank_top]]
  $blockage setSoft
}

puts [format "Partitions: banks at y %.2f um, %.2f um apart, channels %.2f um, south band %.2f um, north band %.2f um" \
  $bank_y $bank_pitch [expr {$bank_pitch - $bank_width}] [expr {$bank_y - $strip - $ctrl_height}] \
  [expr {$height - $bank_y - $bank_height}]]
