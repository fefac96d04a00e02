# Partition clock pins off the clock net
# Each partition has its own tree behind its clock pin, so that pin must see
# the clock earlier than the top's registers by the partition's insertion
# delay. The tree builder gets the top's registers alone, and
# clock_tree_done.tcl gives each partition a branch of its own.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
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
foreach port [[ord::get_db_block] getBTerms] {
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
