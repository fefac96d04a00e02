# One repeater for two in series
#
# Where a buffer or inverter drives a second one alone within MERGE_NEAR_UM,
# the pair does the work of one cell. The second cell of the pair takes
# over: an inverter pair or a buffer pair becomes a buffer, a mixed pair an
# inverter, at least as strong as the second cell and of its flavor, and the
# first cell goes. Clock nets, hold buffers and port buffers stay.
#
# A merge stands only if the setup slack at the pair's driver and at the new
# cell stays at least as good as before, or at least MERGE_SLACK_FLOOR ps,
# and on a built tree the hold slack too. Merges are made together and
# judged together on placement estimates, also on a routed design, and
# those that fail are undone. The caller legalizes the placement.
set block [ord::get_db_block]
set near_um 5.0
if {[info exists ::env(MERGE_NEAR_UM)]} {
  set near_um $::env(MERGE_NEAR_UM)
}
set floor 20.0
if {[info exists ::env(MERGE_SLACK_FLOOR)]} {
  set floor $::env(MERGE_SLACK_FLOOR)
}
set near [ord::microns_to_dbu $near_um]

proc repeater_parts {master} {
  if {[regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(\w+)$} [$master getName] -> kind drive fast flavor]} {
    return [list $kind $drive $flavor]
  }
  return {}
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_slack {iterm side} {
  set value [get_property [sta::db_to_sta_pin $iterm] slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return 1e6
  }
  return $value
}

proc movable {inst} {
  set name [$inst getName]
  return [expr {![$inst isDoNotTouch] && ![string match hold* $name] && ![string match scan_* $name]
                && ![string match clkbuf* $name] && [$inst getPlacementStatus] ne "FIRM"}]
}

proc plain_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]]}]
}

# Barred masters stay barred.
set barred {}
if {[info exists ::env(DONT_USE_CELLS)]} {
  set barred $::env(DONT_USE_CELLS)
}
set masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set parts [repeater_parts $master]
    if {$parts eq ""} {
      continue
    }
    set name [$master getName]
    set free 1
    foreach pattern $barred {
      if {[string match $pattern $name]} {
        set free 0
      }
    }
    if {$free} {
      lassign $parts kind drive flavor
      dict lappend masters "$kind $flavor" [list $drive $master]
    }
  }
}
dict for {key list} $masters {
  dict set masters $key [lsort -integer -index 0 $list]
}

# The weakest free master of a kind and flavor with at least this drive
proc merged_master {masters kind flavor drive} {
  if {![dict exists $masters "$kind $flavor"]} {
    return ""
  }
  set list [dict get $masters "$kind $flavor"]
  foreach entry $list {
    if {[lindex $entry 0] >= $drive} {
      return [lindex $entry 1]
    }
  }
  return [lindex $list end 1]
}

proc find_pairs {block near rejected} {
  set pairs {}
  set taken [dict create]
  foreach first [$block getInsts] {
    if {[dict exists $rejected [$first getName]] || [dict exists $taken $first] || [repeater_parts [$first getMaster]] eq "" || ![movable $first]} {
      continue
    }
    set input [signal_pin $first 0]
    set output [signal_pin $first 1]
    if {$input eq "" || $output eq ""} {
      continue
    }
    set source [$input getNet]
    set middle [$output getNet]
    if {![plain_net $source] || ![plain_net $middle]} {
      continue
    }
    set loads {}
    foreach iterm [$middle getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set second [[lindex $loads 0] getInst]
    if {[dict exists $taken $second] || [repeater_parts [$second getMaster]] eq "" || ![movable $second]} {
      continue
    }
    set end [signal_pin $second 1]
    if {$end eq "" || ![plain_net [$end getNet]]} {
      continue
    }
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    if {hypot($x1 - $x0, $y1 - $y0) >= $near} {
      continue
    }
    dict set taken $first 1
    dict set taken $second 1
    lappend pairs [list $first $second $driver]
  }
  return $pairs
}

proc slacks {iterms} {
  set setup 1e6
  set hold 1e6
  foreach iterm $iterms {
    set setup [expr {min($setup, [pin_slack $iterm max])}]
    set hold [expr {min($hold, [pin_slack $iterm min])}]
  }
  return [list $setup $hold]
}

proc stage_slack {} {
  return "setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}

# Hold counts only on a built tree.
set hold_floor $floor
if {![get_property [lindex [all_clocks] 0] is_propagated]} {
  set hold_floor -1e6
}

estimate_parasitics -placement
puts "Repeater pairs, before, on placement estimates: [stage_slack]"

set merged 0
set undone 0
set rejected [dict create]
for {set round 0} {$round < 3} {incr round} {
  set pairs [find_pairs $block $near $rejected]
  if {![llength $pairs]} {
    break
  }

  # Slack of every pair, then every merge
  set befores {}
  foreach pair $pairs {
    lassign $pair first second driver
    lappend befores [slacks [list $driver [signal_pin $second 1]]]
  }
  set made {}
  foreach pair $pairs before $befores {
    lassign $pair first second driver
    lassign [repeater_parts [$first getMaster]] first_kind first_drive
    lassign [repeater_parts [$second getMaster]] second_kind second_drive flavor
    set kind [expr {$first_kind eq $second_kind ? "BUF" : "INV"}]
    set master [merged_master $masters $kind $flavor $second_drive]
    if {$master eq ""} {
      continue
    }
    set input [signal_pin $first 0]
    set output [signal_pin $first 1]
    set source [$input getNet]
    set middle [$output getNet]
    set saved [list [$first getName] [$first getMaster] [$first getLocation] [$first getOrient] \
                 [$middle getName] [$second getMaster]]
    $input disconnect
    $output disconnect
    set second_input [signal_pin $second 0]
    $second_input disconnect
    odb::dbInst_destroy $first
    odb::dbNet_destroy $middle
    $second swapMaster $master
    [signal_pin $second 0] connect $source
    lappend made [list $second $driver $source $before $saved]
  }

  # Judge them, and undo those that lost slack
  estimate_parasitics -placement
  set kept 0
  foreach entry $made {
    lassign $entry second driver source before saved
    lassign $before setup hold
    lassign [slacks [list $driver [signal_pin $second 1]]] new_setup new_hold
    if {($new_setup >= $setup || $new_setup >= $floor) && ($new_hold >= $hold || $new_hold >= $hold_floor)} {
      incr kept
      continue
    }
    lassign $saved name first_master location orient middle_name second_master
    [signal_pin $second 0] disconnect
    $second swapMaster $second_master
    set first [odb::dbInst_create $block $first_master $name]
    set middle [odb::dbNet_create $block $middle_name]
    [signal_pin $first 0] connect $source
    [signal_pin $first 1] connect $middle
    [signal_pin $second 0] connect $middle
    dict set rejected $name 1
    $first setOrient $orient
    $first setLocation {*}$location
    $first setPlacementStatus PLACED
    incr undone
  }
  incr merged $kept
  if {$kept < [llength $made]} {
    global_connect
    estimate_parasitics -placement
  }
  if {$kept == 0} {
    break
  }
}
global_connect
puts "Repeater pairs: $merged merged, $undone undone, [llength [find_pairs $block $near [dict create]]] left"
puts "Repeater pairs, after, on placement estimates: [stage_slack]"
