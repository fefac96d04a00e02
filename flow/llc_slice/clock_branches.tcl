# Clock branch helpers, for clock_tree_done.tcl

proc late_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_of {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock tree path of a partition's clock pin in its view, {early late} in ps
# at the given input slew
proc insertion_delay {master slew} {
  foreach file $::env(ADDITIONAL_LIBS) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp [string map [list MASTER $master] {\ycell\s*\(\s*"?MASTER"?\s*\)}] $text]} {
      continue
    }
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
      error "$file does not count time in ps"
    }
    if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $text found]} {
      error "$file has no clock pin clk"
    }
    set body [string range $text [lindex $found 1] end]
    if {[regexp -indices {\n\s*(pin|bus)\s*\(} $body next]} {
      set body [string range $body 0 [lindex $next 0]]
    }
    set delays {}
    foreach kind {min max} {
      set pattern {timing_type\s*:\s*KIND_clock_tree_path\s*;[^\}]*?cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"}
      if {![regexp [string map [list KIND $kind] $pattern] $body -> template values]} {
        error "$file has no ${kind}_clock_tree_path on clk"
      }
      set values [split [string map {" " ""} $values] ,]
      if {[llength $values] == 1} {
        lappend delays [lindex $values 0]
        continue
      }
      set pattern {lu_table_template\s*\(\s*TEMPLATE\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"}
      regexp [string map [list TEMPLATE $template] $pattern] $text -> index
      set index [split [string map {" " ""} $index] ,]
      set i 0
      while {$i < [llength $index] - 2 && $slew > [lindex $index [expr {$i + 1}]]} {
        incr i
      }
      set x0 [lindex $index $i]
      set x1 [lindex $index [expr {$i + 1}]]
      set y0 [lindex $values $i]
      set y1 [lindex $values [expr {$i + 1}]]
      lappend delays [expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
    }
    return $delays
  }
  error "no timing view of $master among ADDITIONAL_LIBS"
}

# Location in dbu moved out of every partition, to 0.5 um past its nearest edge
proc clear_of_blocks {x y} {
  set margin [ord::microns_to_dbu 0.5]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set moves [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] - x y
  }
  return [list $x $y]
}

proc inside_block {x y} {
  return [expr {[clear_of_blocks $x $y] ne [list $x $y]}]
}

# count points from one location to another along the L that crosses fewer
# partitions, the first and last at the ends
proc branch_points {from to count} {
  lassign $from x0 y0
  lassign $to x1 y1
  set best ""
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner xc yc
    set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
    set length [expr {$first + abs($x1 - $xc) + abs($y1 - $yc)}]
    set points {}
    set crossings 0
    for {set i 0} {$i < $count} {incr i} {
      set along [expr {$count == 1 ? 0.0 : $length * double($i) / ($count - 1)}]
      if {$along <= $first && $first > 0} {
        set share [expr {$along / $first}]
        set point [list [expr {round($x0 + $share * ($xc - $x0))}] [expr {round($y0 + $share * ($yc - $y0))}]]
      } else {
        set rest [expr {$length - $first}]
        set share [expr {$rest == 0 ? 1.0 : ($along - $first) / $rest}]
        set point [list [expr {round($xc + $share * ($x1 - $xc))}] [expr {round($yc + $share * ($y1 - $yc))}]]
      }
      incr crossings [inside_block {*}$point]
      lappend points [clear_of_blocks {*}$point]
    }
    if {$best eq "" || $crossings < $best_crossings} {
      set best $points
      set best_crossings $crossings
    }
  }
  return $best
}

proc location_of {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [$driver getLocation]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Buffers name_0, name_1, ... from the tap net to the pin; returns them.
proc clock_branch {name master tap pin extra} {
  set block [ord::get_db_block]
  set box [$pin getBBox]
  set from [location_of $tap]
  set to [list [$box xCenter] [$box yCenter]]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set count [expr {1 + max(1, int(ceil(double($length) / $::repeater_distance))) + $extra}]

  set chain {}
  set input $tap
  foreach point [branch_points $from $to $count] {
    set index [llength $chain]
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set net [odb::dbNet_create $block ${name}_net_$index]
    $net setSigType CLOCK
    [pin_of $buffer 0] connect $input
    [pin_of $buffer 1] connect $net
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    set input $net
  }
  $pin connect $input
  return $chain
}

proc remove_branch {chain pin} {
  $pin disconnect
  foreach buffer $chain {
    set net [[pin_of $buffer 1] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Insertion delay of the partition at the slew that its branch gives
proc partition_insertion {pin} {
  set slew [get_property [sta::db_to_sta_pin $pin] slew_max_rise]
  lassign [insertion_delay [[[$pin getInst] getMaster] getName] $slew] early late
  return [expr {($early + $late) / 2}]
}

