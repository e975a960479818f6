# deliberately bad partition for the pin table: stat_tag_lost without its pin, scan_en 10 um inside the north
# edge, and bits 40 and 41 of lane 1 swapped
read_db $::env(SVU_CASE_IN)
set block [ord::get_db_block]

proc pin_boxes {name} {
  set boxes {}
  foreach pin [[[ord::get_db_block] findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc replace_pins {name boxes} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach box $boxes {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin {*}$box
    $pin setPlacementStatus FIRM
  }
}

replace_pins stat_tag_lost {}

set step [ord::microns_to_dbu 10]
replace_pins scan_en [lmap box [pin_boxes scan_en] {
  lassign $box layer x0 y0 x1 y1
  list $layer $x0 [expr {$y0 - $step}] $x1 [expr {$y1 - $step}]
}]

set low [pin_boxes {phy1_dq[40]}]
replace_pins {phy1_dq[40]} [pin_boxes {phy1_dq[41]}]
replace_pins {phy1_dq[41]} $low

write_db $::env(SVU_CASE_OUT)
