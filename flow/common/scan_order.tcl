# Scan chains of a routed database, in shift order, for the test team
# Each chain is traced back from its scan_out port to its scan_in port, so
# the list follows the wiring as routed, buffers and repairs included.
read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port $port]
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [list pin $pin]
    }
  }
  return {}
}

# The one signal input of a buffer, inverter or delay cell, else NULL
proc single_input {inst} {
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      lappend inputs $pin
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Port that clocks a flop, through the clock tree's buffers and gates
proc clock_port {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [driver_of $net] kind object
    if {$kind ne "pin"} {
      return [expr {$kind eq "port" ? [$object getName] : ""}]
    }
    set cell [$object getInst]
    set pin [$cell findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [single_input $cell]
    }
    if {$pin eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Chains of the partitions met on the way, as the partitions' own lists give them
proc partition_chain {master index} {
  global chain_flops chain_inverted chain_clock
  if {![info exists chain_inverted($master)]} {
    set chain_inverted($master) loaded
    set folder [file join $::env(SCAN_VIEWS) $master]
    foreach {kind suffix} {summary scan_chains.tsv order scan_flops.tsv} {
      set path [file join $folder ${master}_$suffix]
      if {![file exists $path]} {
        error "no scan chain list of $master: $path"
      }
      set channel [open $path]
      gets $channel
      while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        set key $master,[lindex $fields 0]
        if {$kind eq "summary"} {
          set chain_clock($key) [lindex $fields 3]
          set chain_inverted($key) [expr {[lindex $fields 5] eq "yes"}]
        } else {
          lappend chain_flops($key) [lindex $fields 2]
        }
      }
      close $channel
    }
  }
  if {![info exists chain_flops($master,$index)]} {
    error "$master has no scan chain $index"
  }
  return [list $chain_flops($master,$index) $chain_inverted($master,$index) $chain_clock($master,$index)]
}

# Trace
set outputs {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> chain]} {
    lappend outputs [list $chain $port]
  }
}
set outputs [lsort -integer -index 0 $outputs]
if {![llength $outputs]} {
  error "no scan_out ports in [$block getName]"
}

set summary [open $::env(SCAN_CHAINS_OUT) w]
set order [open $::env(SCAN_FLOPS_OUT) w]
puts $summary "chain\tscan_in\tscan_out\tclock\tflops\tinverted\tlockups"
puts $order "chain\tposition\tinstance"
set total 0
foreach pair $outputs {
  lassign $pair chain port
  set scan_in "scan_in\[$chain\]"
  set flops {}
  set inversions 0
  set lockups 0
  set clock ""
  set net [$port getNet]
  for {set step 0} {1} {incr step} {
    if {$net eq "NULL" || $step > 100000} {
      error "chain $chain is open before it reaches $scan_in"
    }
    lassign [driver_of $net] kind object
    if {$kind eq ""} {
      error "chain $chain: net [$net getName] has no driver"
    }
    if {$kind eq "port"} {
      if {[$object getName] ne $scan_in} {
        error "chain $chain starts at [$object getName], not $scan_in"
      }
      break
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    set pin [[$object getMTerm] getName]
    if {[$master isBlock]} {
      if {![regexp {^scan_out\[([0-9]+)\]$} $pin -> inner]} {
        error "chain $chain passes [$inst getName]/$pin, which is no scan output"
      }
      lassign [partition_chain [$master getName] $inner] inner_flops inverted clock
      set flops [concat [lmap flop $inner_flops {string cat [$inst getName] / $flop}] $flops]
      incr inversions $inverted
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } elseif {[string match SDFH* [$master getName]]} {
      if {$pin ne "QN"} {
        error "chain $chain leaves [$inst getName] at $pin, not QN"
      }
      set flops [linsert $flops 0 [$inst getName]]
      incr inversions
      set clock [clock_port [$inst findITerm CLK]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* [$master getName]]} {
      # A lockup latch between two clock branches holds the bit and passes it on.
      incr lockups
      set net [[$inst findITerm D] getNet]
    } else {
      set input [single_input $inst]
      # CKINVDC is the kit's clock inverter, which the top's repair also uses on data nets.
      if {$input eq "NULL" || ![regexp {^(BUF|HB|INV|CKINVDC)} [$master getName] -> kind]} {
        error "chain $chain passes [$inst getName] ([$master getName]), which is no buffer or inverter"
      }
      if {$kind in {INV CKINVDC}} {
        incr inversions
      }
      set net [$input getNet]
    }
  }

  # Inverted: what enters scan_in leaves scan_out complemented.
  set inverted [expr {$inversions % 2 ? "yes" : "no"}]
  puts $summary [join [list $chain $scan_in [$port getName] $clock [llength $flops] $inverted $lockups] \t]
  set position 0
  foreach flop $flops {
    puts $order "$chain\t$position\t$flop"
    incr position
  }
  incr total [llength $flops]
}
close $summary
close $order
puts "Scan chains: [llength $outputs] chains, $total flops"
