# Port delays, clocks and held pins of one constraints file in one mode, read without a timer
# tclsh sdc_budgets.tcl SDC MODE

lassign $argv sdc mode
set ::SIGNOFF_MODE $mode

# Object queries give back their patterns
proc get_ports {args} {
  list ports [lindex $args end]
}
proc get_lib_cells {args} {}
proc all_inputs {} {
  list ports *
}
proc all_outputs {} {
  list ports *
}
proc all_clocks {} {}
proc get_clocks {args} {}

proc set_clock_uncertainty {args} {
  lassign $args kind value
  puts [list uncertainty [string range $kind 1 end] $value]
}
proc set_timing_derate {args} {}
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_max_delay {args} {}
proc set_false_path {args} {}

# Delays count from the clock named here, as the timer's reference pin does
proc at_mean_arrival {clock} {
  list -clock $clock
}

proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch $args -period] + 1}]]
  puts [list clock $name $period [lindex [lindex $args end] 1]]
}

proc set_case_analysis {value ports} {
  puts [list held $value [lindex $ports 1]]
}

proc port_delay {direction arguments} {
  set bound max
  set clock {}
  set rest {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -max - -min {
        set bound [string range $word 1 end]
      }
      -clock {
        incr i
        set clock [lindex $arguments $i]
      }
      default {
        lappend rest $word
      }
    }
  }
  lassign $rest value ports
  if {[lindex $ports 0] ne "ports"} {
    error "$direction delay on something other than ports: $arguments"
  }
  puts [list delay $direction $bound $clock $value [lindex $ports 1]]
}
proc set_input_delay {args} {
  port_delay input $args
}
proc set_output_delay {args} {
  port_delay output $args
}

source $sdc
