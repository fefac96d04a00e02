# Partition clock pins off the clock net
# Each partition has its own tree behind its clock pin, so that pin must see
# the clock earlier than the top's registers by the partition's insertion
# delay. The region trees below get the top's registers alone, and
# clock_tree_done.tcl gives each partition a branch of its own.
set block [ord::get_db_block]
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "[$inst getName] has no clock pin on a net"
  }
  dict set ::partition_clock_pins [$inst getName] [list $pin [$pin getNet]]
  $pin disconnect
}
puts "Partition clock pins: [dict size $::partition_clock_pins] taken off the clock net"

# Port buffers
# The repair after the clock tree rebuilt a logic cone up to ring_in_data[280]
# and took its port buffer, which sign-off wants on every port that
# switches. The buffers on the ports are kept as they are from here on.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set kept 0
set bare {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in $clock_ports} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$port getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    set_dont_touch [get_cells [[lindex $cells 0] getName]]
    incr kept
  } else {
    lappend bare [$port getName]
  }
}
puts "Port buffers: $kept kept, [llength $bare] ports without one: [lrange $bare 0 9]"

source [file join [file dirname [info script]] clock_branches.tcl]

# Regions
# The top's clock sinks fall into three regions around the bank row: the
# north band above it, the channel inside it and the south band below it.
# Each region gets a root buffer at the middle of its sinks and a tree of
# its own. clock_tree_done.tcl feeds the roots from the trunk and times
# their branches against the partitions'.
set ::row_bottom [[$block getDieArea] yMax]
set ::row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "llc_bank"} {
    set ::row_bottom [expr {min($::row_bottom, [[$inst getBBox] yMin])}]
    set ::row_top [expr {max($::row_top, [[$inst getBBox] yMax])}]
  }
}
if {$::row_top == 0} {
  error "no bank row to divide the clock regions by"
}

proc clock_region {y} {
  if {$y >= $::row_top} {
    return north
  }
  if {$y >= $::row_bottom} {
    return channel
  }
  return south
}

# The clock gates stay on the port net. Their trees differ by 45 ps among
# themselves, which the tree builder does not make up above the gates, so
# each gate gets a timed branch of its own like a partition.
set ::clock_port_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$::clock_port_net getITerms] {
  if {![$iterm isInputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  dict lappend sinks [clock_region $y] $iterm
}

set root_master BUFx12f_ASAP7_75t_L
set ::clock_regions {}
foreach region {north channel south} {
  if {![dict exists $sinks $region]} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm [dict get $sinks $region] {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set count [llength [dict get $sinks $region]]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_master] clock_${region}_root]
  set net [odb::dbNet_create $block clock_${region}]
  $net setSigType CLOCK
  foreach iterm [dict get $sinks $region] {
    $iterm disconnect
    $iterm connect $net
  }
  [$root findITerm A] connect $::clock_port_net
  [$root findITerm Y] connect $net
  # The middle of the south band's sinks falls inside control.
  set location [clear_of_blocks [expr {round($x / $count)}] [expr {round($y / $count)}]]
  $root setLocation {*}$location
  $root setPlacementStatus PLACED
  dict set ::clock_regions $region $root
  puts [format "Clock region %s: %d sinks, root at (%.1f %.1f) um" $region $count \
    {*}[lmap dbu $location {ord::dbu_to_microns $dbu}]]
}

# Region trees
# The tree builder takes each region's net, the nets behind the clock gates
# and cfg_clk's own net. The flow's call afterwards keeps what
# is built here.
set tree_nets {}
foreach iterm [$::clock_port_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
}
dict for {region root} $::clock_regions {
  lappend tree_nets [[[$root findITerm Y] getNet] getName]
}
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  if {$port ne "clk"} {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
  }
}
global_connect
clock_tree_synthesis -clk_nets $tree_nets -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -max_skew 10
