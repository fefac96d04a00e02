# Timing view of one corner (VIEW_CORNER) and the abstract of a routed partition
# One corner is loaded at a time: with both, the fast view took the slow
# corner's clock-to-output and hid hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)

# The constraints leave out set_driving_cell here, which would otherwise
# add the clock port's driver to every arc of the view. The BIST paths
# stay timed, as in the flow.
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(COMMON_DIR)/flow_modes.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_LIB)

# Port slack against the budget, for the budget view of the top's layout
# (scripts/budget_view.py). Each row holds the worst setup and hold slack of
# one edge of a port against the clocks of one clock pin, as the view keeps a
# port's arcs apart by related pin and by edge. A port with no timed path to
# that pin's clocks is written INF.
if {[info exists ::env(VIEW_SLACK)]} {
  set clock_pins [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict lappend clock_pins [get_full_name $source] $clock
    }
  }
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || [dict exists $clock_pins $name]} {
      continue
    }
    dict for {pin clocks} $clock_pins {
      foreach edge {rise fall} {
        set row [list $name $direction $pin $edge]
        foreach delay {max min} {
          if {$direction eq "input"} {
            set paths [find_timing_paths -${edge}_from $port -to $clocks -path_delay $delay]
          } else {
            set paths [find_timing_paths -from $clocks -${edge}_to $port -path_delay $delay]
          }
          # A path under case analysis comes back with an infinite slack.
          set slack INF
          foreach path $paths {
            set path_slack [get_property $path slack]
            if {abs($path_slack) < 1e29 && ($slack eq "INF" || $path_slack < $slack)} {
              set slack [format %.3f $path_slack]
            }
          }
          lappend row $slack
        }
        lappend rows [join $row "\t"]
      }
    }
  }
  set out [open $::env(VIEW_SLACK) w]
  puts $out "# [file tail $::env(VIEW_LIB)]: slack at each port in ps by clock pin and edge, written by write_views.tcl"
  puts $out [join {port direction related_pin edge slack_max slack_min} "\t"]
  puts $out [join [lsort $rows] "\n"]
  close $out
}
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
