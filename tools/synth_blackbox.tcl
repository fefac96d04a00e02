# Slice top with the partitions as black boxes of their RTL's ports, run by
# tools/blackbox.mk as
#   gatesyn tools/synth_blackbox.tcl NETLIST
# The partitions' sources come last in VERILOG_FILES, after the package
# that their ports use.

foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}

source [file join [file dirname [info script]] synth.tcl]
