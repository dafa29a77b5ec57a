# SUPPLY PINS
# pdngen pins every rail and strap end that touches the die edge, all in one pin per net. Only the straps on
# SUPPLY_PIN_LAYER are meant to be pins, so each pin is rebuilt from its shapes on that layer.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    set kept {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $::env(SUPPLY_PIN_LAYER)} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    if {![llength $kept]} {
      error "[$net getName] has no strap on $::env(SUPPLY_PIN_LAYER) at the die edge"
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
  }
}

# Ports are placed once the straps exist, so that they keep clear of the supply pins on the same layer.
source $::env(PIN_PLACEMENT_TCL)
