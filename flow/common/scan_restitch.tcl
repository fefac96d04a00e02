# Scan chains ordered on the built clock tree, with lockup latches
# Each chain keeps the flops that placement gave it, but on the tree a link
# between two flops whose clock paths part near the root needs hold buffers
# for the skew and derate of the parts that they do not share. The flops
# are therefore taken branch by branch (the clock gate above them, then the
# leaf buffer), each run of them by place, and where a chain still leaves
# one gate's branch for another a DLLx1 stands between the two flops. It is
# clocked from the launching flop's own clock net and is open while the
# clock is low, so it holds the launched bit through the high phase and the
# capturing flop gets half a cycle of hold.
set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
if {$lockup_master eq "NULL"} {
  error "scan_restitch.tcl: no DLLx1_ASAP7_75t_R in the libraries"
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Leaf buffer and clock gate above a flop
proc scan_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [scan_driver $net]
  set gate ""
  set driver $leaf
  for {set depth 0} {$driver ne "" && $depth < 64} {incr depth} {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [scan_driver [$input getNet]]
  }
  return [list $gate [expr {$leaf eq "" ? "" : [$leaf getName]}]]
}

proc scan_distance {from inst} {
  lassign $from x0 y0
  lassign [$inst getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Flops nearest first from a point, each step from the last one taken
proc scan_tour {from insts} {
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance [scan_distance $from [lindex $insts 0]]
    for {set i 1} {$i < [llength $insts]} {incr i} {
      set distance [scan_distance $from [lindex $insts $i]]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set inst [lindex $insts $best]
    lappend order $inst
    set insts [lreplace $insts $best $best]
    set from [$inst getLocation]
  }
  return $order
}

# Groups, nearest first from a point, each group's own members by tour
proc scan_groups {from groups} {
  set order {}
  while {[dict size $groups]} {
    set best ""
    dict for {key insts} $groups {
      foreach inst $insts {
        set distance [scan_distance $from $inst]
        if {$best eq "" || $distance < $best_distance} {
          set best $key
          set best_distance $distance
        }
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    lappend order $best $members
    set from [[lindex $members 0] getLocation]
  }
  return $order
}

# Instance that drives a flop's SI through buffers and inverters, with the
# buffers and inverters on the way
proc scan_link {inst} {
  set cells {}
  set input [$inst findITerm SI]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  set net [$input getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINVDC)} [[$driver getMaster] getName]]} {
      return [list $net $cells]
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list $net $cells]
}

proc scan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Hold slack at a pin in ps, or 1e9 where nothing is timed
proc hold_slack {iterm} {
  set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
  if {![string is double -strict $slack] || $slack > 1e6} {
    return 1e9
  }
  return $slack
}

# Chains as placement stitched them
set chains {}
set channel [open $::env(RESULTS_DIR)/scan_chains.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] index position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan_restitch.tcl: chain $index position $position: no $name"
  }
  dict lappend chains $index $inst
}
close $channel

set margin $::env(HOLD_SLACK_MARGIN)
proc short_links {chains margin} {
  set count 0
  dict for {index insts} $chains {
    foreach inst $insts {
      if {[hold_slack [$inst findITerm SI]] < $margin} {
        incr count
      }
    }
  }
  return $count
}
set short_before [short_links $chains $margin]

# Order
set record [open $::env(RESULTS_DIR)/scan_chains_tree.tsv w]
puts $record "chain\tposition\tinstance"
set latches 0
set crossings_before 0
set removed 0
set heads {}
dict for {index insts} $chains {
  set first [lindex $insts 0]
  set head_net [[$first findITerm SI] getNet]
  set buffer [$block findInst scan_out_${index}_tail_buffer]
  if {$buffer eq "NULL"} {
    error "scan_restitch.tcl: chain $index has no tail buffer"
  }

  set gates {}
  set previous ""
  foreach inst $insts {
    lassign [scan_branch $inst] gate leaf
    if {$previous ne "" && $gate ne $previous} {
      incr crossings_before
    }
    set previous $gate
    dict set gates $gate $leaf [concat [expr {[dict exists $gates $gate $leaf] ? [dict get $gates $gate $leaf] : {}}] [list $inst]]
  }

  set from [$first getLocation]
  if {[scan_driver $head_net] ne ""} {
    set from [[scan_driver $head_net] getLocation]
  }
  set order {}
  set runs {}
  set gate_groups {}
  dict for {gate leaves} $gates {
    dict set gate_groups $gate [concat {*}[dict values $leaves]]
  }
  foreach {gate -} [scan_groups $from $gate_groups] {
    set run {}
    foreach {leaf members} [scan_groups $from [dict get $gates $gate]] {
      set members [scan_tour $from $members]
      lappend run {*}$members
      set from [[lindex $members end] getLocation]
    }
    lappend runs $run
  }

  # A chain that ended on the first stage of a synchronizer would carry the
  # asynchronous input to a port, so such a flop moves one place in.
  set run [lindex $runs end]
  if {[string match "*_sync.capture_q*" [[lindex $run end] getName]] && [llength $run] > 1} {
    lset runs end [concat [lrange $run 0 end-2] [list [lindex $run end] [lindex $run end-1]]]
  }

  # Stitch
  set previous $head_net
  set position 0
  set links {}
  foreach run $runs {
    if {$position > 0} {
      set launch [lindex $order end]
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${index}_$latches]
      set output [odb::dbNet_create $block scan_lockup_${index}_${latches}_q]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm Q] connect $output
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      set previous $output
      incr latches
    }
    foreach inst $run {
      if {$inst ne $first} {
        lappend links {*}[lindex [scan_link $inst] 1]
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
      lappend order $inst
      puts $record "$index\t$position\t[$inst getName]"
      incr position
    }
  }
  set tail [$buffer findITerm A]
  lappend links {*}[lindex [scan_link $buffer] 1]
  $tail disconnect
  $tail connect $previous
  $buffer setLocation {*}[[lindex $order end] getLocation]

  # Buffers and inverters that the old links left without loads
  set dropped 1
  while {$dropped} {
    set dropped 0
    foreach cell $links {
      if {[lsearch -exact $links $cell] < 0} {
        continue
      }
      set net [[scan_output $cell] getNet]
      if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1)} {
        set links [lsearch -all -inline -not -exact $links $cell]
        odb::dbInst_destroy $cell
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set dropped 1
      }
    }
  }
  lappend heads $index [lindex $order 0]
}
close $record
estimate_parasitics -placement

# Chain heads
# The hold from a scan_in port is set against the early reference clock of
# the port budgets, and a latch on the head flop's own clock would see the
# same edge, so heads are reported and left to the timing repair.
set short_heads 0
foreach {index inst} $heads {
  if {[hold_slack [$inst findITerm SI]] < $margin} {
    incr short_heads
  }
}
set short_after [short_links $chains $margin]
puts [format "Scan restitch: %d chains, %d lockup latches, %d gate changes before, %d link cells removed" \
  [dict size $chains] $latches $crossings_before $removed]
puts [format "Scan restitch: scan inputs under %.0f ps of hold, %d before and %d after, %d of them at chain heads" \
  $::env(HOLD_SLACK_MARGIN) $short_before $short_after $short_heads]
