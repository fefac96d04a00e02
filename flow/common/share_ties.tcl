# One tie cell for each kind and each instance that it ties
#
# The floorplan's repair of tie fanout gives every tied pin a tie cell of
# its own, 46 of them on the write mask of each 32x46 regfile in control.
# Here the tie cells that tie one instance with one value are joined onto
# one of them, which is moved to the middle of its pins. The caller
# legalizes it.
set block [ord::get_db_block]

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tie cells by the instance that they tie and their master
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_TIEHIGH CORE_TIELOW} || [$inst isDoNotTouch]} {
    continue
  }
  set output [tie_output $inst]
  if {$output eq "" || [set net [$output getNet]] eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  dict lappend groups [list [[[lindex $loads 0] getInst] getName] [$master getName]] $inst
}

set removed 0
set shared 0
dict for {key ties} $groups {
  if {[llength $ties] < 2} {
    continue
  }
  set kept [lindex $ties 0]
  set net [[tie_output $kept] getNet]
  foreach tie [lrange $ties 1 end] {
    set old [[tie_output $tie] getNet]
    foreach iterm [$old getITerms] {
      if {[$iterm getInst] ne $tie} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
    incr removed
  }

  # The repairs of slew and load give every tied pin its own tie cell again
  # unless the net is under dont_touch.
  $net setDoNotTouch 1

  # Middle of the tied pins
  set x 0
  set y 0
  set pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $kept} {
      continue
    }
    set box [$iterm getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
    incr pins
  }
  set width [[$kept getMaster] getWidth]
  set height [[$kept getMaster] getHeight]
  $kept setLocation [expr {$x / $pins - $width / 2}] [expr {$y / $pins - $height / 2}]
  $kept setPlacementStatus PLACED
  incr shared
}
puts "Tie cells: $removed removed, $shared now tie all the pins of their instance"
