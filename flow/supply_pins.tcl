# Supply pins on one layer

# Keep the supply pins on one layer alone: pdngen also pins the rails and straps
# of other layers where they meet the edge
proc keep_supply_pins {layer_name} {
  set block [ord::get_db_block]
  set pin_layer [[[ord::get_db] getTech] findLayer $layer_name]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $pin_layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $pin_layer {*}$box
    }
    $bpin setPlacementStatus FIRM
    puts "power: [$bterm getName] pins, [llength $boxes] shapes on $layer_name"
  }
}
