# Clock arrival at the port registers of one routed level, at one corner

foreach lef $::env(SKEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SKEW_NETLIST)
link_design $::env(SKEW_LEVEL)
read_spef $::env(SKEW_SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# Registers of each clock, macros and partitions aside
set clock_pins {}
set clock_of {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
      dict set clock_pins [get_full_name $cell] $pin
      dict set clock_of [get_full_name $cell] $name
    }
  }
}
if {[dict size $clock_pins] == 0} {
  error "no registers on any clock"
}

# First register behind each input and last register before each output.
# The clocks and the static test inputs have no port paths.
set static {clk cfg_clk mbist_en scan_en}
set port_of {}
proc note_register {pin port} {
  global clock_pins port_of
  set cell [get_full_name [get_cells -of_objects $pin]]
  set bus [regsub {\[\d+\]$} $port {}]
  if {![dict exists $clock_pins $cell]} {
    return
  }
  if {![dict exists $port_of $cell] || $bus ni [dict get $port_of $cell]} {
    dict lappend port_of $cell $bus
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $static} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    note_register $pin $name
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    note_register $pin $name
  }
}

# Arrivals, and their mean over every register of the clock
set totals {}
set counts {}
set least {}
set most {}
dict for {cell pin} $clock_pins {
  set clock [dict get $clock_of $cell]
  set arrival [get_property $pin arrival_max_rise]
  if {![dict exists $totals $clock]} {
    dict set totals $clock 0.0
    dict set least $clock $arrival
    dict set most $clock $arrival
  }
  dict incr counts $clock
  dict set totals $clock [expr {[dict get $totals $clock] + $arrival}]
  dict set least $clock [expr {min([dict get $least $clock], $arrival)}]
  dict set most $clock [expr {max([dict get $most $clock], $arrival)}]
}
set channel [open $::env(SKEW_TABLE) w]
puts $channel "register\tclock\tports\tarrival_ps"
dict for {cell ports} $port_of {
  set arrival [get_property [dict get $clock_pins $cell] arrival_max_rise]
  puts $channel [format "%s\t%s\t%s\t%.2f" $cell [dict get $clock_of $cell] [join $ports ,] $arrival]
}
close $channel
dict for {clock count} $counts {
  puts [format "Skew clock %s registers %d mean %.2f least %.2f most %.2f" $clock $count \
    [expr {[dict get $totals $clock] / $count}] [dict get $least $clock] [dict get $most $clock]]
}
