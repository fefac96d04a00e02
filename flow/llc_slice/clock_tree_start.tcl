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
