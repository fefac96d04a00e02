# Floorplan procedures

# Instances of one master, in the order of their names
proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Port names of each pattern in bit order, patterns kept in the order given
proc ports_in_order {args} {
  set names {}
  foreach pattern $args {
    set bits {}
    foreach port [get_ports -quiet $pattern] {
      lappend bits [get_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Spreads the ports evenly over a stretch of one die edge, in the order given
proc place_edge_pins {edge from to names} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]

  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {double($to - $from) / $count}]
  if {$step < 0.1} {
    error "[llength $names] pins do not fit between $from and $to um on the $edge edge"
  }

  set i 0
  foreach name $names {
    set position [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      bottom { set layer M5; set location [list $position 0] }
      top { set layer M5; set location [list $position $height] }
      left { set layer M4; set location [list 0 $position] }
      right { set layer M4; set location [list $width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

# Stretches of one die edge, {from to} in um and longer than least, that no
# macro placed flush with the rows' edge covers. Macros kept on the track
# pitch stand a few nanometres short of the edge and count as flush.
proc open_stretches {edge {least 10.0}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set along_x [expr {$edge eq "top" || $edge eq "bottom"}]
  set length [ord::dbu_to_microns [expr {$along_x ? [$die dx] : [$die dy]}]]

  set near [ord::microns_to_dbu 0.1]
  set covered {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set touches [switch $edge {
      top { expr {[$box yMax] >= [$core yMax] - $near} }
      bottom { expr {[$box yMin] <= [$core yMin] + $near} }
      left { expr {[$box xMin] <= [$core xMin] + $near} }
      right { expr {[$box xMax] >= [$core xMax] - $near} }
    }]
    if {$touches} {
      if {$along_x} {
        lappend covered [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      } else {
        lappend covered [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }

  set stretches {}
  set start 0.0
  foreach span [lsort -real -index 0 $covered] {
    lassign $span low high
    if {$low - $start > $least} {
      lappend stretches [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$length - $start > $least} {
    lappend stretches [list $start $length]
  }
  return $stretches
}

# Rounds a coordinate in um down (or up) to a multiple of a layer's pitch.
# The fakeram and fakeregfile pins sit on that pitch with the same offset
# as the tracks, so a macro at such a coordinate has its pins on tracks.
proc on_pitch {value layer {direction down}} {
  set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitch]
  set steps [expr {double([ord::microns_to_dbu $value]) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  return [ord::dbu_to_microns [expr {int($steps) * $pitch}]]
}
