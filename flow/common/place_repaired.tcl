# After the placement's repair of slew and load, ahead of legalization
source [file join [file dirname [info script]] share_ties.tcl]
source [file join [file dirname [info script]] merge_repeaters.tcl]
