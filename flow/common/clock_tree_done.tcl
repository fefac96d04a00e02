# Macro clock pins onto the register tree
# A macro far from the registers needs a run of wire of its own from the
# tree. Each macro gets a chain of buffers of the tree's root cell: the
# first at the driver of the tree net that it taps, so that the run loads
# no branch of the tree, the last beside its clock pins and repeaters every
# 80 um between. The tap is the net, from the nearest leaf up to the root,
# at which the macro's clock arrives closest to the registers' mean. Hung
# on a leaf net directly, the macros came up to 100 ps after the registers.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [[$inst findITerm CLK] getNet] ne "NULL"} {
      set total [expr {$total + [late_arrival [$inst findITerm CLK]]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Buffers name_0, name_1, ... on nets name_net_0, ... from the tap net to
# the pins; returns the buffers.
proc clock_chain {name master tap from pins} {
  set block [ord::get_db_block]
  lassign [$from getLocation] from_x from_y
  set box [[lindex $pins 0] getBBox]
  set to_x [$box xCenter]
  set to_y [$box yCenter]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {1 + max(1, int(ceil($length / [ord::microns_to_dbu 80.0])))}]

  set chain {}
  set input $tap
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master ${name}_$i]
    set net [odb::dbNet_create $block ${name}_net_$i]
    $net setSigType CLOCK
    [pin_of $buffer 0] connect $input
    [pin_of $buffer 1] connect $net
    set share [expr {double($i) / ($count - 1)}]
    $buffer setLocation [expr {round($from_x + $share * ($to_x - $from_x))}] [expr {round($from_y + $share * ($to_y - $from_y))}]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    set input $net
  }
  foreach iterm $pins {
    $iterm connect $input
  }
  return $chain
}

proc remove_chain {chain pins} {
  foreach iterm $pins {
    $iterm disconnect
  }
  foreach buffer $chain {
    set net [[pin_of $buffer 1] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set leaf [driver_of [[$inst findITerm CLK] getNet]]
    if {$leaf ne "" && $leaf ni $leaves} {
      lappend leaves $leaf
    }
  }
}
if {[llength $leaves] == 0} {
  error "no clock tree leaves found for the macros"
}
set target [mean_register_arrival]
set root [lindex $leaves 0]
while {[driver_of [[pin_of $root 0] getNet]] ne ""} {
  set root [driver_of [[pin_of $root 0] getNet]]
}
set master [$root getMaster]

set index 0
set buffers 0
dict for {macro pins} $::macro_clock_pins {
  set box [[lindex $pins 0] getBBox]
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  # Taps: the leaf's own net, then each net above it that a buffer drives
  set taps {}
  set driver $nearest
  while {$driver ne ""} {
    lappend taps [[pin_of $driver 1] getNet] $driver
    set driver [driver_of [[pin_of $driver 0] getNet]]
  }

  set best ""
  foreach {tap driver} $taps {
    set chain [clock_chain macro_clock_$index $master $tap $driver $pins]
    estimate_parasitics -placement
    set gap [expr {abs([late_arrival [lindex $pins 0]] - $target)}]
    remove_chain $chain $pins
    if {$best eq "" || $gap < $best_gap} {
      set best [list $tap $driver]
      set best_gap $gap
    }
  }
  incr buffers [llength [clock_chain macro_clock_$index $master {*}$best $pins]]
  incr index
}
global_connect
estimate_parasitics -placement

set registers [mean_register_arrival]
set early 1e9
set late -1e9
dict for {macro pins} $::macro_clock_pins {
  set arrival [late_arrival [lindex $pins 0]]
  set early [expr {min($early, $arrival - $registers)}]
  set late [expr {max($late, $arrival - $registers)}]
}
puts [format "Macro clock pins: %d macros on %d buffers, %+.1f to %+.1f ps from the registers' mean arrival %.1f ps" \
  $index $buffers $early $late $registers]

# Constraints on the built tree
# Read again now, the port delays count from the registers' mean clock
# arrival instead of the ideal clock.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
source $::env(COMMON_DIR)/flow_modes.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(COMMON_DIR)/scan_restitch.tcl

# Timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
