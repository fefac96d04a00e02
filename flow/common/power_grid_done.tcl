# After the power grid: supply pins on the strap layer alone, then the supply checks
# pdngen gives every grid shape that meets the die edge a pin, so the rails
# that run out to the east and west edges left small M1 and M2 pins beside
# the straps. The top lands on the straps alone, and each supply pin is
# rebuilt from its shapes on the pin layer, less the edge squares that lie
# inside a whole strap. The rails and their vias stay as they are.
set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer $::env(SUPPLY_PIN_LAYER)]

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $pin_layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }

    set kept {}
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      set inside 0
      foreach other $shapes {
        lassign $other a0 b0 a1 b1
        if {$other ne $shape && $a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside && $shape ni $kept} {
        lappend kept $shape
      }
    }
    if {[llength $kept] == 0} {
      error "[$bterm getName] has no shape on $::env(SUPPLY_PIN_LAYER)"
    }

    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
      odb::dbBox_create $bpin $pin_layer {*}$shape
    }
    $bpin setPlacementStatus FIRM
    puts "Supply pin [$bterm getName]: [llength $kept] shapes on $::env(SUPPLY_PIN_LAYER)"
  }
}

source $::env(COMMON_DIR)/check_power.tcl
