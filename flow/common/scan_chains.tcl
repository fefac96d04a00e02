# Scan chain stitching for the partitions
# A level's own scan.tcl orders the flops into chains and calls stitch_chains.

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Port that drives a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set cell [$candidate getInst]
        foreach pin {A CLK} {
          if {[$cell findITerm $pin] ne "NULL"} {
            set next [$cell findITerm $pin]
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Every register, as {instance x y}; each must be a scan flop on clk.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {![string match SDFH* [$master getName]]} {
      error "[$inst getName] ([$master getName]) is no scan flop"
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source ne "clk"} {
      error "[$inst getName] is clocked from '$source', not clk"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  return $flops
}

# Splits a list into count runs whose lengths differ by one at most
proc equal_runs {items count} {
  set runs {}
  set total [llength $items]
  set first 0
  for {set i 0} {$i < $count} {incr i} {
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend runs [lrange $items $first $last]
    set first [expr {$last + 1}]
  }
  return $runs
}

proc port_net {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
    $port connect $net
  }
  return $net
}

# The RTL ties each scan output low: the tie cell and any port buffer go.
proc free_output {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  $port disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads > 0} {
      break
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# A BUFx4 placed at x y (dbu) between two nets
proc buffer_between {name input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# A buffer a micron inside the die from a port, between the port and the
# logic, so that no flop drives or takes the port's wire itself
proc port_buffer {port} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set name [string map {[ _ ] {}} [$port getName]]
  set outer [$port getNet]
  set inner [odb::dbNet_create $block ${name}_port]

  if {[$port getIoType] eq "INPUT"} {
    foreach load [$outer getITerms] {
      $load disconnect
      $load connect $inner
    }
  } else {
    $port disconnect
    $port connect $inner
  }

  set box [[lindex [$port getBPins] 0] getBBox]
  set inset [ord::microns_to_dbu 1.0]
  set x [expr {min(max([$box xCenter], [$die xMin] + $inset), [$die xMax] - $inset)}]
  set y [expr {min(max([$box yCenter], [$die yMin] + $inset), [$die yMax] - $inset)}]
  buffer_between ${name}_port_buffer $outer $inner $x $y
}

# Buffers that drive a list of pins in runs of size, each at the middle of its run
proc buffer_runs {pins size name} {
  set buffers {}
  set run 0
  for {set first 0} {$first < [llength $pins]} {incr first $size} {
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach pin [lrange $pins $first [expr {$first + $size - 1}]] {
      lassign [[$pin getInst] getLocation] x y
      lappend loads [sta::db_to_sta_pin $pin]
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $loads]
    set location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location $location \
      -buffer_name ${name}_$run -net_name ${name}_$run]
    set cell [sta::sta_to_db_inst $buffer]
    $cell setPlacementStatus PLACED
    lappend buffers [$cell findITerm A]
    incr run
  }
  return $buffers
}

# Chains are lists of flops, from scan_in to scan_out, one for each port
# index in indexes.
proc stitch_chains {indexes chains} {
  set block [ord::get_db_block]
  set limit 400

  set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
  puts $record "chain\tposition\tinstance"
  foreach index $indexes chain $chains {
    if {[llength $chain] > $limit} {
      error "chain $index holds [llength $chain] flops, more than $limit"
    }
    set previous [port_net [$block findBTerm "scan_in\[$index\]"]]
    set position 0
    foreach flop $chain {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
      puts $record "$index\t$position\t[$inst getName]"
      incr position
    }
    # The last flop keeps its own loads: a buffer beside it drives the wire
    # to the port.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    free_output $scan_out
    set tail [odb::dbNet_create $block scan_out_${index}_tail]
    lassign [$inst getLocation] x y
    buffer_between scan_out_${index}_tail_buffer $previous $tail $x $y
    $scan_out connect $tail
    port_buffer $scan_out
    port_buffer [$block findBTerm "scan_in\[$index\]"]
  }
  close $record

  # scan_en tree
  # Timing repair leaves nets of ports under case analysis alone, so the
  # tree is built here: a buffer for each 24 flops in chain order, then one
  # for each 8 buffers, until 8 or fewer hang on the port's own buffer.
  # Placement may have buffered the net already, so every SE pin goes back
  # to the port first and the old buffers and inverters go.
  set enable_net [port_net [$block findBTerm scan_en]]
  set pins {}
  foreach chain $chains {
    foreach flop $chain {
      set pin [[lindex $flop 0] findITerm SE]
      if {[$pin getNet] ne $enable_net} {
        $pin disconnect
        $pin connect $enable_net
      }
      lappend pins $pin
    }
  }
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set removed 1
      }
    }
  }

  set level 0
  set size 24
  while {[llength $pins] > 8} {
    set pins [buffer_runs $pins $size scan_enable_$level]
    set size 8
    incr level
  }

  port_buffer [$block findBTerm scan_en]

  set flops [llength [concat {*}$chains]]
  puts "Scan chains: $flops flops in [llength $chains] chains, scan_en tree of $level levels"
}
