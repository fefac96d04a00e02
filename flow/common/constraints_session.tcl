# Constraints of one mode (SIGNOFF_MODE) on a copy of the design
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)

set faults {}

# Every object that the constraints name must exist.
with_output_to_variable messages {
  read_sdc $::env(LEVEL_SDC_FILE)
}
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp {not found|matches nothing|keeps nothing} $line]} {
    lappend faults "constraint names nothing: $line"
  }
}

# Every endpoint, port and register clock must be constrained.
with_output_to_variable messages {
  check_setup -verbose
}
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[string match Warning* $line] || [string match {\[WARNING*} $line]} {
    lappend faults "unconstrained: $line"
  }
}

if {[llength $faults] > 0} {
  puts "Constraints of mode $::env(SIGNOFF_MODE): [llength $faults] faults"
  foreach fault $faults {
    puts "  $fault"
  }
  exit 1
}
puts "Constraints of mode $::env(SIGNOFF_MODE): clean"
