# Flat timing of the slice and its partitions from their routed netlists and parasitics

set partitions {llc_bank llc_ctrl}
set modes {func mbist shift}
set corners {slow fast}

proc level_netlist {level} {
  set netlist build/$level/final/final.v
  if {![file exists $netlist]} {
    error "no routed netlist of $level: $netlist"
  }
  return $netlist
}

# Sign-off's extraction where it is newer than the layout, else the flow's
# SPEF of the stage that the level handed off
proc level_parasitics {level corner} {
  set layout build/$level/final/final.def
  set signoff build/signoff/$level/parasitics/[dict get {slow SS fast FF} $corner].spef
  if {[file exists $signoff] && [file exists $layout] && [file mtime $signoff] >= [file mtime $layout]} {
    return $signoff
  }
  set stage 6_final
  if {[file exists build/$level/final/stage]} {
    set channel [open build/$level/final/stage]
    set stage [string trim [read $channel]]
    close $channel
  }
  set flow build/$level/results/asap7/$level/base/$stage.spef
  if {![file exists $flow]} {
    error "no parasitics of $level: neither $signoff nor $flow"
  }
  return $flow
}

# {instance master} of each partition in the top's netlist
proc partition_instances {} {
  set channel [open [level_netlist llc_slice]]
  set text [read $channel]
  close $channel
  set found {}
  foreach {- master instance} [regexp -all -inline -line {^\s*(llc_bank|llc_ctrl)\s+(\S+)\s*\(} $text] {
    lappend found $instance $master
  }
  return $found
}

# Sessions
# One for each mode and corner, as in sign-off. The parent prints the
# summary and fails on a negative slack or on a session that did not run.
if {![info exists ::env(FLAT_MODE)]} {
  set reports $::env(FLAT_REPORTS)
  file mkdir $reports
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  foreach corner $corners {
    foreach level [concat $partitions llc_slice] {
      puts [format "%-9s %-5s %s %s" $level $corner [level_netlist $level] [level_parasitics $level $corner]]
    }
  }

  set results {}
  set failed 0
  foreach mode $modes {
    foreach corner $corners {
      set log [file join $reports ${mode}_$corner.log]
      set status [catch {
        exec env FLAT_MODE=$mode FLAT_CORNER=$corner [info nameofexecutable] -exit -no_init -no_splash \
          -threads $threads [info script] > $log 2>@1
      }]
      set channel [open $log]
      set text [read $channel]
      close $channel
      if {$status || ![regexp -line {^Flat result (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $text -> - - setup tns hold hold_tns]} {
        puts "Flat timing of $mode at $corner failed, see $log"
        set failed 1
        continue
      }
      lappend results [list $mode $corner $setup $tns $hold $hold_tns]
      foreach line [split $text \n] {
        if {[string match "Clock balance*" $line]} {
          puts $line
        }
      }
    }
  }

  # Summary
  puts ""
  puts [format "%-6s %-5s %10s %10s %10s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach result $results {
    puts [format "%-6s %-5s %10.1f %10.1f %10.1f %10.1f" {*}$result]
    lassign $result - - setup - hold
    if {$setup < 0 || $hold < 0} {
      set failed 1
    }
  }
  puts "Times in ps; paths in $reports"
  exit $failed
}

# One session: libraries and netlists
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
define_corners $corner
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIBRARIES) {
  read_liberty $lib
}
foreach level [concat $partitions llc_slice] {
  read_verilog [level_netlist $level]
}
link_design -hier llc_slice

# Constraints
# The port delays count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where the partitions are timing
# views. The mean is taken here and not by the sign-off procedure, which
# would count every partition register of the flat netlist as well.
set partition_list [partition_instances]
proc top_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set inside 0
    foreach {instance master} $::partition_list {
      if {[string match $instance/* $name]} {
        set inside 1
        break
      }
    }
    if {!$inside && ![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_of {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc at_mean_arrival {clock} {
  set_propagated_clock [all_clocks]
  set pins [top_register_pins $clock]
  set mean [mean_of $pins]
  set best ""
  foreach pin $pins {
    set gap [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $pin
      set best_gap $gap
    }
  }
  return [list -clock $clock -reference_pin $best]
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_spef -corner $corner [level_parasitics llc_slice $corner]
foreach {instance master} $partition_list {
  read_spef -corner $corner -path $instance [level_parasitics $master $corner]
}
read_sdc flow/constraints/llc_slice.sdc
set_propagated_clock [all_clocks]

# Results
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Clock balance
# The mean clock arrival at each partition's registers against the top's
if {$mode eq "func"} {
  set top [mean_of [top_register_pins clk]]
  foreach {instance master} $partition_list {
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
      if {[string match $instance/* [get_full_name $pin]] && ![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend pins $pin
      }
    }
    puts [format "Clock balance %s %s: registers at %.1f ps, %+.1f ps from the top's %.1f ps" \
      $corner $instance [mean_of $pins] [expr {[mean_of $pins] - $top}] $top]
  }
}

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $::env(FLAT_REPORTS)/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $::env(FLAT_REPORTS)/${mode}_${corner}_hold.rpt
puts [format "Flat result %s %s %.1f %.1f %.1f %.1f" $mode $corner $setup $setup_tns $hold $hold_tns]
