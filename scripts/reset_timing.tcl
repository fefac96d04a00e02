# Timing of the reset synchronizers and the core reset of one routed level,
# in one mode at one corner

foreach lef $::env(RESET_LEFS) {
  read_lef $lef
}
foreach lib $::env(RESET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(RESET_NETLIST)
link_design $::env(RESET_LEVEL)
read_spef $::env(RESET_SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(RESET_MODE)
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]

proc worst {kind args} {
  set ends [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "unchecked - -"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {$slack eq "" || [string match *INF* $slack]} {
    return "unchecked - -"
  }
  set pin [get_property $end endpoint]
  return [format "%.1f %s %s" [expr {$slack * 1.0}] [get_full_name $pin] [get_full_name [get_property $end endpoint_clock]]]
}

# Asynchronous pins: recovery (max) and removal (min)
set async [all_registers -async_pins]
puts "Reset asynchronous pins [llength $async]"
foreach pin $async {
  puts "Reset recovery [get_full_name $pin] [worst max -to $pin]"
  puts "Reset removal [get_full_name $pin] [worst min -to $pin]"
}

# The core reset as synchronous data: from the synchronizers' last stage at
# the top, from the rst_n port in a partition
if {$::env(RESET_LEVEL) eq "llc_slice"} {
  foreach name {u_rst_sync u_cfg_rst_sync} {
    set stage {}
    foreach cell [all_registers -cells] {
      if {[string match "${name}.stable_q*" [get_full_name $cell]]} {
        lappend stage $cell
      }
    }
    if {[llength $stage] != 1} {
      error "no single last stage of $name"
    }
    puts "Reset release $name setup [worst max -from $stage]"
    puts "Reset release $name hold [worst min -from $stage]"
  }
} else {
  puts "Reset release rst_n setup [worst max -from [get_ports rst_n]]"
  puts "Reset release rst_n hold [worst min -from [get_ports rst_n]]"
}
puts "Reset done"
