# Scan flop swap
# Every DFFHQN becomes the SDFH of its drive and flavor under the same name.
# SE goes to scan_en now, and SI stays open until the chains are stitched
# after global placement. Both cells keep only QN, so no logic changes.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set flops {}
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} $master_name]} {
    lappend flops $inst
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDF* $master_name] && ![string match ICG* $master_name]} {
    lappend others "[$inst getName] ($master_name)"
  }
}
if {[llength $others] > 0} {
  error "flops without a scan twin: [lrange $others 0 9]"
}

foreach inst $flops {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
}

puts "Scan flop swap: [llength $flops] flops"
