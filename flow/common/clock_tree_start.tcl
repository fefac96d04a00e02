# Macro clock pins off the clock net
# Left on it, the tree builder gives the macros a tree of their own that
# reaches them well ahead of the registers, which costs hold buffers on
# every macro input. The pins join the register tree once it stands
# (clock_tree_done.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[get_property [sta::db_to_sta_pin $iterm] is_clock]} {
      dict lappend ::macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}
puts "Macro clock pins: [llength [concat {*}[dict values $::macro_clock_pins]]] taken off the clock net"
