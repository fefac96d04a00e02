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

# Flops in order along y, those behind one clock gate kept together
# Between two write buffer entries the flops hang on gated branches that
# part near the root, so every such link in a chain needed hold buffers:
# 2,260 of them when the chains ran by place alone.
proc along_gates {flops args} {
  set groups {}
  foreach flop [lsort -integer {*}$args -index 2 $flops] {
    dict lappend groups [lindex $flop 3] $flop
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
