# Scan chains of the slice top
# The banks' and control's chains pass straight from their ports to the
# top's. The top's own flops form chains 74 to 87 on clk and 88 and 89 on
# cfg_clk, whose ports stand over the middle of u_bank2. Each domain is cut
# into strips across the die, one for each chain, with equal counts, and a
# chain runs south through one half of its strip and back north through
# the other.
source [file join [file dirname [info script]] .. common scan_chains.tcl]

# The clock gate in front of a flop, or none
proc clock_gate {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Flops in order along y, those of one band behind one clock gate kept
# together
# Between two write buffer entries the flops hang on gated branches that
# part near the root, so every such link in a chain needed hold buffers:
# 2,260 of them when the chains ran by place alone. The bands stay apart,
# so that a chain crosses the banks once each way, and so does the scan_en
# tree that follows the chain order.
proc along_gates {flops args} {
  set middle [expr {[[[ord::get_db_block] getDieArea] yMax] / 2}]
  set groups {}
  foreach flop [lsort -integer {*}$args -index 2 $flops] {
    lassign $flop - - y gate
    dict lappend groups [list [expr {$y > $middle}] $gate] $flop
  }
  return [concat {*}[dict values $groups]]
}

set domains {clk {74 87} cfg_clk {88 89}}
set members {clk {} cfg_clk {}}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $members $clock]} {
    error "[$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend members $clock [list $inst $x $y [clock_gate $inst]]
}

set indexes {}
set chains {}
dict for {clock range} $domains {
  lassign $range first last
  set count [expr {$last - $first + 1}]
  set strips [equal_runs [lsort -integer -index 1 [dict get $members $clock]] $count]
  for {set i 0} {$i < $count} {incr i} {
    set strip [lindex $strips $i]
    set half [expr {[llength $strip] / 2}]
    set chain [concat \
      [along_gates [lrange $strip 0 [expr {$half - 1}]] -decreasing] \
      [along_gates [lrange $strip $half end]]]
    # A chain that ended on the first stage of a synchronizer would carry
    # the asynchronous input to a port, so such a flop moves one place in.
    if {[string match "*_sync.capture_q*" [[lindex $chain end 0] getName]]} {
      set chain [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
    }
    lappend indexes [expr {$first + $i}]
    lappend chains $chain
  }
}

stitch_chains $indexes $chains

# scan_en buffers between the bands
# A run of the scan_en tree whose flops lie in both bands gets its buffer
# over a bank, and the legalizer then drops it into the nearest plain
# channel against a bank's edge, where its pins have no way out: 220
# overflows of the global route on three such nets. Those buffers move to
# the channel between u_bank1 and u_bank2, which carries the paths between
# the bands.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "llc_bank"} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set banks [lsort -integer -index 0 $banks]
set channel_x [expr {([lindex $banks 1 1] + [lindex $banks 2 0]) / 2}]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  if {[string match scan_enable_* [$inst getName]] && $y > [lindex $banks 0 2] && $y < [lindex $banks 0 3]} {
    $inst setLocation $channel_x $y
    incr moved
  }
}
puts "Scan enable buffers: $moved moved into the channel between u_bank1 and u_bank2"
