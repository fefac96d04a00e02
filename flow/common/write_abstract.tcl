# Abstract of a routed level
read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]

# Supply pins on the bump straps
# At the top the grid gives the supply nets pins only where its rails and
# M8 straps meet the die edge, and the abstract blocks all of M9, so the
# chip would find nowhere to land its bumps. With ABSTRACT_SUPPLY_LAYER set,
# each supply net gets one more pin, made of its straps on that layer. Only
# the abstract changes: the database is not written back.
if {[info exists ::env(ABSTRACT_SUPPLY_LAYER)]} {
  set layer_name $::env(ABSTRACT_SUPPLY_LAYER)
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$shape ni $straps} {
          lappend straps $shape
        }
      }
    }
    set ports [$net getBTerms]
    if {![llength $straps] || [llength $ports] != 1} {
      error "[$net getName]: [llength $straps] straps on $layer_name and [llength $ports] ports"
    }

    set pin [odb::dbBPin_create [lindex $ports 0]]
    foreach shape $straps {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus FIRM
    puts "Supply pin [$net getName]: [llength $straps] straps on $layer_name"
  }
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
