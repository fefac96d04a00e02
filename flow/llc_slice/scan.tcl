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
# so that a chain crosses the banks once each way.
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

# scan_en tree by band
# stitch_chains builds the tree in runs of the chain order, and every chain
# crosses the banks, so runs with flops in both bands got buffers over a
# bank. Each band gets a tree of its own instead: buffers for runs of 24
# flops of the band, then of 8 buffers, up to a root. The north root hangs
# on the port buffer, and the south root on a chain of repeaters, one every
# 80 um, down the channel between u_bank1 and u_bank2. Timing repair leaves
# this tree alone, since scan_en is held by case analysis.
set block [ord::get_db_block]
set inner [$block findNet scan_en_port]
set middle [expr {[[$block getDieArea] yMax] / 2}]
set bands {north {} south {}}
foreach chain $chains {
  foreach flop $chain {
    set pin [[lindex $flop 0] findITerm SE]
    $pin disconnect
    $pin connect $inner
    dict lappend bands [expr {[lindex $flop 2] > $middle ? "north" : "south"}] $pin
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set roots {}
dict for {band pins} $bands {
  set size 24
  set level 0
  while {[llength $pins] > 1} {
    set pins [buffer_runs $pins $size scan_enable_${band}_$level]
    set size 8
    incr level
  }
  dict set roots $band [lindex $pins 0]
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "llc_bank"} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set banks [lsort -integer -index 0 $banks]
set channel_x [microns [expr {([lindex $banks 1 1] + [lindex $banks 2 0]) / 2}]]
set load [dict get $roots south]
lassign [[$load getInst] getLocation] - y
set top [lindex $banks 0 3]
set repeaters 0
while {$y < $top} {
  set y [expr {min($y + [ord::microns_to_dbu 80.0], $top + [ord::microns_to_dbu 1.0])}]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list [sta::db_to_sta_pin $load]] \
    -location [list $channel_x [microns $y]] -buffer_name scan_enable_trunk -net_name scan_enable_trunk_net]
  set cell [sta::sta_to_db_inst $buffer]
  $cell setPlacementStatus PLACED
  set load [$cell findITerm A]
  incr repeaters
}
puts "Scan enable tree: [llength [dict get $bands north]] flops in the north band, [llength [dict get $bands south]] in the south band on $repeaters repeaters"

# Ports with no buffer
# qry_rsp_valid reaches an AND gate straight from its pin. The release
# passed the port buffer check only because the hold repair after the tree
# happened to put a buffer there, and a layout whose repair does not needs
# one of its own. Every signal port whose net holds logic and no buffer or
# inverter gets one here.
set buffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk cfg_clk}} {
    continue
  }
  set logic 0
  set buffer 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      incr buffer
    } else {
      incr logic
    }
  }
  if {$logic > 0 && $buffer == 0} {
    port_buffer $bterm
    set name [string map {[ _ ] {}} [$bterm getName]]
    [[ord::get_db_block] findInst ${name}_port_buffer] setDoNotTouch 1
    lappend buffered [$bterm getName]
  }
}
puts "Ports buffered here: [llength $buffered] ([join $buffered {, }])"

# Port buffers stay. Sign-off wants a buffer between each port and the logic
# behind it, and under the partitions' budget views the timing repair after
# placement removed those of qry_credit and qry_rsp_valid. The buffers that
# the flow put on the ports are kept from removal and resizing from here on.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
if {$kept == 0} {
  error "scan.tcl: no port buffer found to keep; the flow's port buffers are named input* and output*"
}
puts "Port buffers kept from removal: $kept"
