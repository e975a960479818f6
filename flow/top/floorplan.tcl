set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# partitions along the south edge of the core, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SVU_PARTITION)} {
    lappend partitions $inst
  }
}
set partitions [lmap pair [lsort -dictionary -index 0 [lmap inst $partitions {list [$inst getName] $inst}]] {lindex $pair 1}]
set partition_width [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getHeight]]
set core [$block getCoreArea]
set x [ord::dbu_to_microns [$core xMin]]
foreach partition $partitions {
  place_macro -macro_name [$partition getName] -location [list $x [ord::dbu_to_microns [$core yMin]]] -orientation R0
  set x [expr {$x + $partition_width + $::env(SVU_CHANNEL)}]
}
foreach partition $partitions {
  set box [$partition getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    error "floorplan: [$partition getName] reaches past the core ([ord::dbu_to_microns [$box xMin]] to [ord::dbu_to_microns [$box xMax]] um)"
  }
}

# the channels between partitions take repeaters only: soft blockages keep global placement out
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set west_box [$west getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [[$east getBBox] xMin] [$west_box yMax]]
  $blockage setSoft
}

# each channel port straight below the partition pin that it feeds
foreach partition $partitions {
  set bottom [[$partition getBBox] yMin]
  foreach iterm [$partition getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] != $bottom} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      place_pin -pin_name [$bterm getName] -layer M5 -location [list $pin_x 0] -pin_size {0.024 0.24} -force_to_die_boundary
    }
  }
}

# core_clk from the south, in the channel between the second and third partitions
set clock_x [ord::dbu_to_microns [expr {([[[lindex $partitions 1] getBBox] xMax] + [[[lindex $partitions 2] getBBox] xMin]) / 2}]]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.24} -force_to_die_boundary

# host AXI along the north edge, read address first
set axi [concat axi_arvalid axi_arready [ports axi_arid*] [ports axi_araddr*] [ports axi_arlen*] [ports axi_arsize*] \
  [ports axi_arburst*] axi_rvalid axi_rready [ports axi_rid*] [ports axi_rresp*] axi_rlast [ports axi_rdata*]]
set step [expr {($width - 2.0) / [llength $axi]}]
set x [expr {1.0 + $step / 2}]
foreach name $axi {
  place_pin -pin_name $name -layer M5 -location [list $x $height] -pin_size {0.024 0.24} -force_to_die_boundary
  set x [expr {$x + $step}]
}

# the own chains are stitched in eight stripes from west to east, each ending at the north edge, so each
# scan_out leaves there above its stripe. M3 keeps them off the AXI pins' tracks.
for {set index 0} {$index < 8} {incr index} {
  set pin_x [expr {($index + 0.5) * $width / 8}]
  place_pin -pin_name "scan_out\[$index\]" -layer M3 -location [list $pin_x $height] -pin_size {0.024 0.24} \
    -force_to_die_boundary
}

# the chains of the two eastern partitions enter and leave on the east edge, just above their scan pins
set east {}
foreach index {12 13 14 15} {
  lappend east "scan_in\[$index\]" "scan_out\[$index\]"
}
set step 1.0
set y [expr {$partition_height + 2.0 + $step / 2}]
foreach name $east {
  place_pin -pin_name $name -layer M4 -location [list $width $y] -pin_size {0.24 0.024} -force_to_die_boundary
  set y [expr {$y + $step}]
}

# APB, resets, test and the other chain ports on the west edge above the partitions
set west [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [ports apb_paddr*] [ports apb_pwdata*] \
  [ports apb_prdata*] apb_pready apb_pslverr core_rst_n test_mode scan_en scan_clk]
for {set index 0} {$index < 12} {incr index} {
  lappend west "scan_in\[$index\]"
}
lappend west {scan_out[8]} {scan_out[9]} {scan_out[10]} {scan_out[11]}
set low [expr {$partition_height + 2.0}]
set step [expr {($height - 1.0 - $low) / [llength $west]}]
set y [expr {$height - 1.0 - $step / 2}]
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  set y [expr {$y - $step}]
}

# a third of the M7 tracks stays free for the chip's routes: 56 tracks of every 168 under an obstruction
set m7 [[[ord::get_db] getTech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set period [expr {168 * $pitch}]
for {set left [expr {[lindex $tracks 0] - $pitch / 2}]} {$left < [$die xMax]} {incr left $period} {
  set right [expr {min($left + 56 * $pitch, [$die xMax])}]
  odb::dbObstruction_create $block $m7 [expr {max($left, [$die xMin])}] [$die yMin] $right [$die yMax]
}
