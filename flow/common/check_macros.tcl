# Macro placement checks
# Every macro must be placed inside the core, on the manufacturing grid,
# clear of the other macros, and with each signal pin on a track of its
# own layer or of the layer above, where the router can reach it. A
# macro whose master has a site must also sit on the row grid.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y

proc on_track {layer across} {
  set tracks [[ord::get_db_block] findTrackGrid $layer]
  if {$tracks eq "NULL"} {
    return 0
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set patterns [expr {$horizontal ? [$tracks getNumGridPatternsY] : [$tracks getNumGridPatternsX]}]
  for {set i 0} {$i < $patterns} {incr i} {
    lassign [expr {$horizontal ? [$tracks getGridPatternY $i] : [$tracks getGridPatternX $i]}] origin count step
    set offset [expr {$across - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} {
      return 1
    }
  }
  return 0
}

set faults {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getLocation] x y

  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "$name is off the manufacturing grid"
  }
  set site [$master getSite]
  if {$site ne "NULL" && (($x - $row_x) % [$site getWidth] != 0 || ($y - $row_y) % [$site getHeight] != 0)} {
    lappend faults "$name is off the row grid"
  }

  set transform [$inst getTransform]
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
        set own [expr {[$layer getDirection] eq "HORIZONTAL" ? [$rect yCenter] : [$rect xCenter]}]
        set cross [expr {[$layer getDirection] eq "HORIZONTAL" ? [$rect xCenter] : [$rect yCenter]}]
        if {![on_track $layer $own] && ($above eq "NULL" || ![on_track $above $cross])} {
          incr off_track
        }
      }
    }
  }
  if {$off_track > 0} {
    lappend faults "$name has $off_track pin shapes off the routing tracks"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [lindex $macros $i]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [lindex $macros $j]
    set a [$first getBBox]
    set b [$second getBBox]
    if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "Macro check: $fault"
  }
  error "[llength $faults] macro placement faults"
}
puts "Macro check: [llength $macros] macros legal"
