# Constraint checks
# Each mode is read in a session of its own, on a copy of the design as it
# stands, so that this stage keeps the constraints it runs with. A fault in
# any mode stops the flow.
set copy $::env(OBJECTS_DIR)/constraints_check.odb
write_db $copy

set failed_modes {}
foreach mode {func mbist shift} {
  set failed [catch {
    exec env SIGNOFF_MODE=$mode LAYOUT_IN=$copy [info nameofexecutable] -exit -no_splash -threads 1 \
      $::env(COMMON_DIR)/constraints_session.tcl 2>@1
  } output]
  puts $output
  if {$failed} {
    lappend failed_modes $mode
  }
}
file delete $copy
if {[llength $failed_modes] > 0} {
  error "the constraints of mode [join $failed_modes {, }] fail their checks (see above)"
}
