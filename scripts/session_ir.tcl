# Static drop of one level for each BIST session's set of active macros,
# and of the top at the workload's power

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Resistances
# Each metal takes the sheet resistance of the platform's extraction rules
# (platforms/asap7/rcx_patterns.rules), which the caller reads. The rules
# give no cut resistance, so the cuts take the platform's RC settings
# (platforms/asap7/setRC.tcl, V1 to V8). The solver prefers set_layer_rc to
# the technology's own figure, so every metal is set that way, per um of a
# wire at the layer's default width and in kilo-ohms.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set micron [$tech getDbUnitsPerMicron]
foreach {name ohms} $::env(IR_SHEETS) {
  set layer [$tech findLayer $name]
  set_layer_rc -layer $name -resistance [expr {$ohms / 1000.0 / ([$layer getWidth] / double($micron))}]
}
foreach name {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {[[$tech findLayer $name] getResistance] <= 0} {
    error "no resistance for cut layer $name"
  }
}

foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    puts "Resistance [$layer getName] [format %.4g [$layer getResistance]]"
  }
}

# Vectorless logic power, in BIST mode but for the workload
create_clock -name clk -period $::env(IR_PERIOD) [get_ports clk]
if {[llength [get_ports -quiet cfg_clk]]} {
  create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
}
set_case_analysis 0 [get_ports scan_en]

# Instances with a power of their own in each session
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set sessions {}
set channel [open $::env(IR_POWERS)]
while {[gets $channel line] >= 0} {
  lassign $line session name watts
  if {![dict exists $by_name $name]} {
    error "no instance $name in $::env(IR_DEF)"
  }
  dict lappend sessions $session [dict get $by_name $name] $watts
}
close $channel

# Feed points
# A partition is fed over its own supply pins. The top is fed at its bumps:
# the pins become plain wires, and a new pin holds the feed points.
proc feed_at_bumps {net_name points} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::env(IR_BUMP_LAYER)]
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_bumps]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
  }
  set pin [odb::dbBPin_create $port]
  set half [expr {int($::env(IR_BUMP_STRAP) * [$block getDbUnitsPerMicron] / 2)}]
  foreach point $points {
    lassign $point x y
    set x [expr {int($x * [$block getDbUnitsPerMicron])}]
    set y [expr {int($y * [$block getDbUnitsPerMicron])}]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
if {[info exists ::env(IR_BUMPS)]} {
  source $::env(IR_BUMPS)
  set die [$block getDieArea]
  set unit [$block getDbUnitsPerMicron]
  foreach net {VDD VSS} {
    feed_at_bumps $net [bump_feed_points $net [expr {[$die dx] / double($unit)}] [expr {[$die dy] / double($unit)}]]
  }
}

# Sessions
# Sessions with the same powers share one analysis.
set done {}
dict for {session powers} $sessions {
  if {[dict exists $done $powers]} {
    puts "Session $session same as [dict get $done $powers]"
    continue
  }
  dict set done $powers $session
  set_case_analysis [expr {$session eq "workload" ? 0 : 1}] [get_ports mbist_en]
  foreach {inst watts} $powers {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
  foreach net {VDD VSS} {
    puts "Session $session net $net"
    analyze_power_grid -net $net -voltage_file session${session}_$net.csv
  }
}
puts "Sessions done"
