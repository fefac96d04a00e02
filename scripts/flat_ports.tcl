# Flat timing at the pins of every partition instance, in one mode at one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set table $::env(FLAT_PORTS)

proc netlist_of {level} {
  set path build/$level/final/final.v
  if {![file exists $path]} {
    error "no routed netlist of $level: $path"
  }
  return $path
}

# Sign-off's extraction where it is newer than the layout, else the flow's
# SPEF of the handed-off stage, as the flat timing takes them
proc parasitics_of {level} {
  global corner
  set layout build/$level/final/final.def
  set extracted build/signoff/$level/parasitics/[dict get {slow SS fast FF} $corner].spef
  if {[file exists $extracted] && [file exists $layout] && [file mtime $extracted] >= [file mtime $layout]} {
    return $extracted
  }
  set stage 6_final
  if {[file exists build/$level/final/stage]} {
    set channel [open build/$level/final/stage]
    set stage [string trim [read $channel]]
    close $channel
  }
  set path build/$level/results/asap7/$level/base/$stage.spef
  if {![file exists $path]} {
    error "no parasitics of $level: neither $extracted nor $path"
  }
  return $path
}

# Libraries and netlists
define_corners $corner
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIBRARIES) {
  read_liberty $lib
}
foreach level {llc_bank llc_ctrl llc_slice} {
  read_verilog [netlist_of $level]
  puts "Port timing input $level [netlist_of $level] [parasitics_of $level]"
}
link_design -hier llc_slice

# Partition instances, whose masters the linker renames past the first
set instances {}
foreach cell [get_cells *] {
  if {[regexp {^(llc_bank|llc_ctrl)(_|$)} [get_property $cell ref_name] -> master]} {
    dict set instances [get_full_name $cell] $master
  }
}
if {[dict size $instances] == 0} {
  error "no partition instances in llc_slice"
}

read_spef -corner $corner [parasitics_of llc_slice]
dict for {instance master} $instances {
  read_spef -corner $corner -path $instance [parasitics_of $master]
}

# Levels and their registers, macros aside
proc level_of {name} {
  set head [lindex [split $name /] 0]
  if {[dict exists $::instances $head]} {
    return $head
  }
  return top
}

proc register_pins {clock level} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[level_of [get_full_name $pin]] eq $level && ![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The top's port delays count from the register nearest the mean late
# arrival of the top's own registers, as in the flat timing.
proc at_mean_arrival {clock} {
  set_propagated_clock [all_clocks]
  set pins [register_pins $clock top]
  set mean [mean_arrival $pins arrival_max_rise]
  set nearest [lindex $pins 0]
  foreach pin $pins {
    if {abs([get_property $pin arrival_max_rise] - $mean) < abs([get_property $nearest arrival_max_rise] - $mean)} {
      set nearest $pin
    }
  }
  return [list -clock $clock -reference_pin $nearest]
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc flow/constraints/llc_slice.sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# Worst of the rise and fall figures, or - where nothing is timed
proc worst {pin kind pick} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${kind}_$edge]
    if {$value ni {INF -INF}} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return -
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# Latest required time (setup) and earliest one (hold) at a driver pin
proc required {pin} {
  set setup {}
  set hold {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {$arrival ni {INF -INF} && $slack ni {INF -INF}} {
      lappend setup [expr {$arrival + $slack}]
    }
    set arrival [get_property $pin arrival_min_$edge]
    set slack [get_property $pin slack_min_$edge]
    if {$arrival ni {INF -INF} && $slack ni {INF -INF}} {
      lappend hold [expr {$arrival - $slack}]
    }
  }
  list [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : "-"}] \
    [expr {[llength $hold] ? [tcl::mathfunc::max {*}$hold] : "-"}]
}

proc figure {value} {
  expr {$value eq "-" ? "-" : [format %.2f $value]}
}

# Every pin of every instance
# An input is timed at the partition's cells that the pin drives and an
# output at the cell that drives it, so the top's wire up to the pin counts
# outside the partition. The worst setup path through that cell goes to the
# paths report. It is written as text because the timer's path objects run
# out after some two million, well before the last instance.
set paths $::env(FLAT_PATHS)
file delete $paths.part
set channel [open $table.part w]
puts $channel [join {instance master port direction period reference_late reference_early clock_late clock_early \
  arrival_max arrival_min required_max required_min cell_pin} \t]
dict for {instance master} $instances {
  set registers [register_pins clk $instance]
  set late [mean_arrival $registers arrival_max_rise]
  set early [mean_arrival $registers arrival_min_rise]
  set clock_cell {}
  foreach cell_pin [get_fanout -from [get_pins $instance/clk] -levels 1 -flat] {
    if {[get_property $cell_pin direction] eq "input"} {
      set clock_cell $cell_pin
      break
    }
  }
  if {$clock_cell eq ""} {
    error "no clock cell behind $instance/clk"
  }
  set clock_late [get_property $clock_cell arrival_max_rise]
  set clock_early [get_property $clock_cell arrival_min_rise]
  puts [format "Port timing reference %s %s: %d registers late %.2f ps, early %.2f ps;\
    clock pin late %.2f ps, early %.2f ps" $corner $instance [llength $registers] $late $early $clock_late $clock_early]
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set cells [get_fanout -from $pin -levels 1 -flat]
      set wanted input
    } else {
      set cells [get_fanin -to $pin -levels 1 -flat]
      set wanted output
    }
    set inside {}
    foreach cell_pin $cells {
      if {[get_property $cell_pin direction] eq $wanted && [level_of [get_full_name $cell_pin]] eq $instance} {
        lappend inside $cell_pin
      }
    }
    if {![llength $inside]} {
      error "no cell of $instance on [get_full_name $pin]"
    }

    set arrival_max -
    set arrival_min -
    set required_max -
    set required_min -
    set measured [lindex $inside 0]
    foreach cell_pin $inside {
      set late_arrival [worst $cell_pin arrival_max max]
      set early_arrival [worst $cell_pin arrival_min min]
      if {$late_arrival ne "-" && ($arrival_max eq "-" || $late_arrival > $arrival_max)} {
        set arrival_max $late_arrival
        set measured $cell_pin
      }
      if {$early_arrival ne "-" && ($arrival_min eq "-" || $early_arrival < $arrival_min)} {
        set arrival_min $early_arrival
      }
    }
    if {$direction ne "input"} {
      lassign [required $measured] required_max required_min
    }

    set port [string range [get_full_name $pin] [string length $instance/] end]
    set figures [lmap value [list $period $late $early $clock_late $clock_early $arrival_max $arrival_min \
      $required_max $required_min] {figure $value}]
    puts $channel [join [list $instance $master $port $direction {*}$figures [get_full_name $measured]] \t]
    if {$arrival_max ne "-"} {
      set report [open $paths.part a]
      puts $report "Port $instance $port [get_full_name $measured]"
      close $report
      report_checks -through $measured -path_delay max -format full -fields {input_pins} -digits 2 >> $paths.part
    }
  }
}
close $channel
file rename -force $paths.part $paths
file rename -force $table.part $table
puts "Port timing done $mode $corner: $table"
