# Register fences
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]

# Holds the flops whose names match the pattern inside a rectangle in um
proc fence {name pattern count x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] != $count} {
    error "fence $name: [llength $members] flops match $pattern, not $count"
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Fence %s: %d flops in (%.1f %.1f) (%.1f %.1f) um" $name $count $x0 $y0 $x1 $y1]
}

# The bands lie between the partitions and the die edges, from the first
# row past a partition's edge.
set bank_bottom [[$block getDieArea] yMax]
set bank_top 0
set ctrl_top 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "llc_bank"} {
    set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  } elseif {$master eq "llc_ctrl"} {
    set ctrl_top [[$inst getBBox] yMax]
  }
}
set north_bottom [[$block getDieArea] yMax]
set south_bottom [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set row_bottom [[$row getBBox] yMin]
  if {$row_bottom >= $bank_top} {
    set north_bottom [expr {min($north_bottom, $row_bottom)}]
  }
  if {$row_bottom >= $ctrl_top} {
    set south_bottom [expr {min($south_bottom, $row_bottom)}]
  }
}
set north_bottom [ord::dbu_to_microns $north_bottom]
set south_bottom [ord::dbu_to_microns $south_bottom]

# Ring stages
# Stage 1 is held a third of the way across the north band and stage 2 two
# thirds, so each of the three legs of the pass-through is about 190 um
# long and the 288 bits cross the die in straight runs.
set ring_width 30.0
foreach {stage fraction} {1 0.333 2 0.667} {
  set centre [expr {$fraction * $width}]
  fence ring_stage$stage "u_ring.stage${stage}_q*" 288 \
    [expr {$centre - $ring_width / 2}] $north_bottom [expr {$centre + $ring_width / 2}] $height
}

# Core reset synchronizer
# It stands where the reset enters, above the middle of control, and its
# output spreads from there to the five partitions and both bands. Left
# free, the placer pulls it to the middle of the die, between its loads in
# the north and the south band.
set centre [expr {$width / 2}]
fence reset_sync "u_rst_sync.*" 2 [expr {$centre - 4.0}] $south_bottom [expr {$centre + 4.0}] [expr {$south_bottom + 4.0}]
