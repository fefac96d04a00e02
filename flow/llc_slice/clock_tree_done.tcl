# Clock trunk and timed branches, on the region trees
source [file join [file dirname [info script]] clock_branches.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::branch_master BUFx12f_ASAP7_75t_SL
set ::branch_tolerance 2.0

# Branch ends
# Every region root, the clock gates and every partition clock pin take a
# branch of their own from the hub. The gates share theirs as far as a gate
# hub beside them, and each gate then gets a short branch from there: the
# write buffer's paths run from one entry to the next, and the shared part
# of their clocks earns reconvergence credit. The top's registers are
# traced up their tree to the branch that clocks them.
set ::branch_pins {}
set ::branch_kind {}
set ::branch_level {}
set ::branch_taps {}
set ends {}
dict for {region root} $::clock_regions {
  dict set ::branch_pins clock_$region [$root findITerm A]
  dict set ::branch_kind clock_$region registers
  dict set ::branch_level clock_$region top
  dict set ends [$root getName] clock_$region
}
set gate_pins {}
foreach iterm [$::clock_port_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins $iterm
  }
}
if {[llength $gate_pins] > 0} {
  set x 0
  set y 0
  foreach iterm $gate_pins {
    lassign [[$iterm getInst] getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  set gate_hub [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clock_gate_hub]
  set gate_net [odb::dbNet_create $block clock_gate_hub_net]
  $gate_net setSigType CLOCK
  [$gate_hub findITerm Y] connect $gate_net
  $gate_hub setLocation {*}[clear_of_blocks [expr {$x / [llength $gate_pins]}] [expr {$y / [llength $gate_pins]}]]
  $gate_hub setPlacementStatus PLACED
  dict set ::branch_pins clock_gates [$gate_hub findITerm A]
  dict set ::branch_kind clock_gates registers
  dict set ::branch_level clock_gates top
}
set gates 0
foreach iterm $gate_pins {
  set name clock_gate$gates
  dict set ::branch_pins $name $iterm
  dict set ::branch_kind $name registers
  dict set ::branch_level $name gate
  dict set ::branch_taps $name $gate_net
  dict set ends [[$iterm getInst] getName] $name
  puts "Clock branch $name: [[$iterm getInst] getName]"
  incr gates
}
dict for {name record} $::partition_clock_pins {
  dict set ::branch_pins partition_clock_$name [lindex $record 0]
  dict set ::branch_kind partition_clock_$name partition
  dict set ::branch_level partition_clock_$name top
}
foreach pin [dict values $::branch_pins] {
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
}

set ::branch_registers {}
foreach name [dict keys $::branch_pins] {
  dict set ::branch_registers $name {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set driver [driver_of [$pin getNet]]
  while {$driver ne "" && ![dict exists $ends [$driver getName]]} {
    set driver [driver_of [[pin_of $driver 0] getNet]]
  }
  if {$driver ne ""} {
    set name [dict get $ends [$driver getName]]
    dict lappend ::branch_registers $name $pin
    if {[dict get $::branch_level $name] eq "gate"} {
      dict lappend ::branch_registers clock_gates $pin
    }
  }
}

# Mean late arrival at a branch's registers, or at a partition's registers
# by its slow view, with the branch's offset from the global route
set ::branch_offsets {}

proc branch_arrival {name} {
  set pin [dict get $::branch_pins $name]
  set offset [expr {[dict exists $::branch_offsets $name] ? [lindex [dict get $::branch_offsets $name] 0] : 0.0}]
  if {[dict get $::branch_kind $name] eq "partition"} {
    return [expr {[late_arrival $pin] + [partition_insertion $pin] + $offset}]
  }
  set total 0.0
  foreach register [dict get $::branch_registers $name] {
    set total [expr {$total + [late_arrival $register]}]
  }
  return [expr {$total / [llength [dict get $::branch_registers $name]] + $offset}]
}

# Mean early arrival at a branch's registers, or at a partition's pin
proc branch_early_arrival {name} {
  set pins [dict get $::branch_pins $name]
  set offset [expr {[dict exists $::branch_offsets $name] ? [lindex [dict get $::branch_offsets $name] 1] : 0.0}]
  if {[dict get $::branch_kind $name] ne "partition"} {
    set pins [dict get $::branch_registers $name]
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [sta::db_to_sta_pin $pin] arrival_min_rise]}]
  }
  return [expr {$total / [llength $pins] + $offset}]
}

# Hub
# The trunk runs from the port to a hub in the south band, between control
# and the bank row, halfway between the outermost partition clock pins. The
# outer banks are the latest branches, so the hub sits where the farther of
# them is nearest.
set row_bottom [[$block getDieArea] yMax]
set below 0
set pins_x [lmap record [dict values $::partition_clock_pins] {[[lindex $record 0] getBBox] xCenter}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "llc_bank"} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] <= $row_bottom} {
    set below [expr {max($below, [[$inst getBBox] yMax])}]
  }
}
set hub_location [clear_of_blocks [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}] \
  [expr {($row_bottom + $below) / 2}]]
set hub [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clock_hub]
set ::trunk_net [odb::dbNet_create $block clock_trunk]
$::trunk_net setSigType CLOCK
[$hub findITerm A] connect $::clock_port_net
[$hub findITerm Y] connect $::trunk_net
$hub setLocation {*}$hub_location
$hub setPlacementStatus PLACED
puts [format "Clock hub at (%.1f %.1f) um" {*}[lmap dbu $hub_location {ord::dbu_to_microns $dbu}]]

# Trunk and branches go on the upper layers, and are priced there from here.
set_routing_layers -clock M6-M7

# Branches
# Each branch starts as a chain of repeaters every 160 um on the upper
# layers, the first beside the hub, in SLVT cells to reach the far ends
# soon. The latest branch sets the target, and the others take extra stages
# and other buffers until they meet it. The gated branches come out early
# at FF when they meet the target at SS, since the clock gates gain more
# from the fast corner than buffers and wire do. The top's branches are
# therefore matched again at SS and FF together, to the registers' mean
# arrival at each corner, twice so that the means settle. The choice of
# threshold voltage moves the fast corner against the slow one.
set ::branch_chains {}
set ::branch_settings {}
set ::repeater_distance [ord::microns_to_dbu 160.0]
set ::branch_masters {
  BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R
}

proc build_branch {name master extra} {
  set pin [dict get $::branch_pins $name]
  if {[dict exists $::branch_chains $name]} {
    remove_branch [dict get $::branch_chains $name] $pin
  }
  set tap [expr {[dict exists $::branch_taps $name] ? [dict get $::branch_taps $name] : $::trunk_net}]
  dict set ::branch_chains $name [clock_branch $name [[ord::get_db] findMaster $master] $tap $pin $extra]
  dict set ::branch_settings $name [list $master $extra]
  estimate_parasitics -placement
  return [branch_arrival $name]
}

# Distance of the built branch from the targets, at SS alone or at the
# worse of SS and FF
proc branch_miss {name target early_target} {
  set miss [expr {abs([branch_arrival $name] - $target)}]
  if {$early_target ne ""} {
    set miss [expr {max($miss, abs([branch_early_arrival $name] - $early_target))}]
  }
  return $miss
}

# Each buffer from the current number of extra stages, one stage at a time
# towards the target until it is passed
proc match_branch {name target early_target} {
  lassign [dict get $::branch_settings $name] master extra
  set start $extra
  set best [list $master $extra]
  set best_miss [branch_miss $name $target $early_target]
  foreach master $::branch_masters {
    set extra $start
    set arrival [build_branch $name $master $extra]
    set direction [expr {$arrival < $target ? 1 : -1}]
    for {set tries 0} {$tries < 8} {incr tries} {
      set miss [branch_miss $name $target $early_target]
      if {$miss < $best_miss} {
        set best [list $master $extra]
        set best_miss $miss
      }
      if {($direction > 0) != ($arrival < $target) || $extra + $direction < 0} {
        break
      }
      incr extra $direction
      set arrival [build_branch $name $master $extra]
    }
  }
  build_branch $name {*}$best
  return $best_miss
}

# Mean late and early arrival over the registers of branches at one level
proc register_means {{level top}} {
  set late 0.0
  set early 0.0
  set count 0
  dict for {name registers} $::branch_registers {
    if {[dict get $::branch_level $name] ne $level} {
      continue
    }
    set size [llength $registers]
    if {$size > 0} {
      set late [expr {$late + $size * [branch_arrival $name]}]
      set early [expr {$early + $size * [branch_early_arrival $name]}]
      incr count $size
    }
  }
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# Every branch is built before any is timed, since each loads the hub.
dict for {name pin} $::branch_pins {
  build_branch $name $::branch_master 0
}

# Offsets from a global route
# Against the placement estimate, the routed north band came out up to
# 35 ps late at FF and the south band up to 24 ps early. Each branch is
# therefore timed once more on a global route of the built tree, and its
# difference from the estimate is added to every later estimate of it.
set placed {}
dict for {name pin} $::branch_pins {
  dict set placed $name [list [branch_arrival $name] [branch_early_arrival $name]]
}
source [file join [file dirname [info script]] route_layers.tcl]
global_route -congestion_iterations 30
estimate_parasitics -global_routing
dict for {name pin} $::branch_pins {
  lassign [dict get $placed $name] late early
  dict set ::branch_offsets $name [list [expr {[branch_arrival $name] - $late}] [expr {[branch_early_arrival $name] - $early}]]
  puts [format "Clock branch %s: %+.1f ps late, %+.1f ps early on the global route" $name {*}[dict get $::branch_offsets $name]]
}
estimate_parasitics -placement

# Gates among themselves, behind the gate hub
set gate_target 0.0
dict for {name level} [dict filter $::branch_level value gate] {
  set gate_target [expr {max($gate_target, [branch_arrival $name])}]
}
dict for {name level} [dict filter $::branch_level value gate] {
  match_branch $name $gate_target ""
}
foreach pass {1 2} {
  lassign [register_means gate] late early
  dict for {name level} [dict filter $::branch_level value gate] {
    match_branch $name $late $early
  }
}

set target 0.0
dict for {name level} [dict filter $::branch_level value top] {
  set arrival [branch_arrival $name]
  puts [format "Clock branch %s: %.1f ps on the shortest chain" $name $arrival]
  set target [expr {max($target, $arrival)}]
}
puts [format "Clock target: %.1f ps" $target]

set registers {}
dict for {name kind} [dict filter $::branch_kind value registers] {
  if {[dict get $::branch_level $name] eq "top"} {
    dict set registers $name $kind
  }
}
dict for {name kind} $registers {
  set shortest [branch_arrival $name]
  if {$target - $shortest > $::branch_tolerance} {
    set step [expr {max(3.0, [build_branch $name $::branch_master 1] - $shortest)}]
    build_branch $name $::branch_master [expr {int(round(($target - $shortest) / $step))}]
    match_branch $name $target ""
  }
}
foreach pass {1 2} {
  lassign [register_means] late early
  puts [format "Clock registers: mean %.1f ps late, %.1f ps early" $late $early]
  dict for {name kind} $registers {
    match_branch $name $late $early
  }
}
lassign [register_means] late early
dict for {name kind} [dict filter $::branch_kind value partition] {
  set shortest [branch_arrival $name]
  if {$late - $shortest > $::branch_tolerance} {
    set step [expr {max(3.0, [build_branch $name $::branch_master 1] - $shortest)}]
    build_branch $name $::branch_master [expr {int(round(($late - $shortest) / $step))}]
    match_branch $name $late ""
  }
}
lassign [register_means] target early_target
puts [format "Clock registers: mean %.1f ps late, %.1f ps early" $target $early_target]

set buffers 1
dict for {name pin} $::branch_pins {
  set chain [dict get $::branch_chains $name]
  incr buffers [llength $chain]
  lassign [dict get $::branch_settings $name] master extra
  puts [format "Clock branch %s: %d x %s, %d registers, %.1f ps late (%+.1f), %.1f ps early (%+.1f)" \
    $name [llength $chain] $master [llength [dict get $::branch_registers $name]] [branch_arrival $name] \
    [expr {[branch_arrival $name] - $target}] [branch_early_arrival $name] [expr {[branch_early_arrival $name] - $early_target}]]
}
global_connect
puts "Clock trunk and branches: [dict size $::branch_pins] branches on $buffers buffers"


# Constraints on the built tree
# Read again now, the port delays count from the registers' mean clock
# arrival instead of the ideal clock.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
source [file join [file dirname [info script]] .. common flow_modes.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan restitch
source [file join [file dirname [info script]] .. common scan_restitch.tcl]

# Timing repair
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
