# Clock insertion delay of the flat slice and the ring's margins across abutment, at one corner

foreach lef $::env(INSERTION_LEFS) {
  read_lef $lef
}
foreach lib $::env(INSERTION_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(INSERTION_NETLISTS) {
  read_verilog $netlist
}
link_design -hier llc_slice

# {instance master} of each partition. The reader gives every copy of a
# partition after the first a module name of its own (llc_bank_u_bank1).
set partitions {}
foreach cell [get_cells *] {
  set module [get_property $cell ref_name]
  foreach master [dict keys $::env(INSERTION_SPEFS)] {
    if {$master ne "llc_slice" && ($module eq $master || [string match ${master}_* $module])} {
      lappend partitions [get_full_name $cell] $master
    }
  }
}
if {![llength $partitions]} {
  error "no partition instances in llc_slice"
}
read_spef [dict get $::env(INSERTION_SPEFS) llc_slice]
foreach {instance master} $partitions {
  read_spef -path $instance [dict get $::env(INSERTION_SPEFS) $master]
}

# Clocks and case analysis of the functional mode. The port delays count
# from the bare clock at the clk pin here, not from the mean arrival.
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Ring across abutment
# With both ring buses timed from the clk pin, each ring_out bit is seen at
# its latest and earliest after the edge at the pin, and each ring_in bit
# may come at most this late and no earlier than that. Where two slices
# abut and get the clock at the same time, bit i's setup margin is the
# latest ring_in time less the latest ring_out time, and its hold margin
# the earliest ring_out time less the earliest ring_in time. The 5% derates
# of the constraints stay on.
set_output_delay 0 -clock clk [get_ports ring_out_data*]
set_input_delay 0 -clock clk [get_ports ring_in_data*]
set setup_margin ""
set hold_margin ""
foreach port [get_ports ring_in_data*] {
  set name [get_full_name $port]
  set partner [get_ports -quiet [string map {ring_in_ ring_out_} $name]]
  if {$partner eq ""} {
    error "$name has no ring_out partner"
  }
  set latest [expr {max([get_property $partner arrival_max_rise], [get_property $partner arrival_max_fall])}]
  set earliest [expr {min([get_property $partner arrival_min_rise], [get_property $partner arrival_min_fall])}]
  set setup [expr {[get_property $port slack_max] - $latest}]
  set hold [expr {$earliest + [get_property $port slack_min]}]
  if {$setup_margin eq "" || $setup < $setup_margin} {
    set setup_margin $setup
    set setup_bit $name
  }
  if {$hold_margin eq "" || $hold < $hold_margin} {
    set hold_margin $hold
    set hold_bit $name
  }
}
set table [open $::env(RING_OUT) w]
puts $table "corner\tsetup_margin_ps\tworst_setup_bit\thold_margin_ps\tworst_hold_bit"
set row [list $::env(INSERTION_CORNER) [format %.1f $setup_margin] $setup_bit [format %.1f $hold_margin] $hold_bit]
puts $table [join $row \t]
close $table
puts "Ring: [join $row \t]"

# Insertion delay, nominal: the on-chip variation derates come off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Rising-edge arrival at every clock pin, by clock, partition and kind of sink
set arrivals {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set group llc_slice
    foreach {instance master} $partitions {
      if {[string match $instance/* $name]} {
        set group $instance
        break
      }
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match *_ASAP7_75t_* $cell] ? "flops" : "macros"}]
    dict lappend arrivals [list $clock_name $group $kind] [get_property $pin arrival_max_rise]
  }
}

set table [open $::env(INSERTION_OUT) w]
puts $table "corner\tclock\tgroup\tsinks\tcount\tmin_ps\tmean_ps\tmax_ps"
foreach key [lsort [dict keys $arrivals]] {
  set times [dict get $arrivals $key]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set row [list $::env(INSERTION_CORNER) {*}$key [llength $times] \
    [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f $mean] [format %.1f [tcl::mathfunc::max {*}$times]]]
  puts $table [join $row \t]
  puts [join $row \t]
}
close $table
