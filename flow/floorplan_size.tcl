# die and core from the utilization target, on a grid of four rows
set grid 1.08
set block [ord::get_db_block]
set db [ord::get_db]

# cell and macro area, scan flops included
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$area * 100.0 / $::env(SVU_UTILIZATION)}]
set margin $::env(SVU_CORE_MARGIN)

# a partition row fixes the top's width, otherwise the aspect ratio does
if {[info exists ::env(SVU_PARTITION)]} {
  set partition [$db findMaster $::env(SVU_PARTITION)]
  set partition_width [ord::dbu_to_microns [$partition getWidth]]
  # one site to spare: place_macro puts each partition's pins on track, 0.024 um east of where it was asked. a
  # wider spare leaves a strip beside the last partition that the grid's M6 straps cannot reach (PDN-0179)
  set core_width [expr {4 * $partition_width + 3 * $::env(SVU_CHANNEL) + 0.054}]
  set die_width [expr {$core_width + 2 * $margin}]
} else {
  set core_width [expr {ceil(sqrt($core_area / $::env(SVU_ASPECT_RATIO)) / $grid) * $grid}]
  set die_width [expr {$core_width + 2 * $margin}]
}
set core_height [expr {ceil($core_area / $core_width / $grid) * $grid}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "floorplan: %.0f um2 of cells and macros at %s%% gives a core of %.2f x %.2f um" \
  $area $::env(SVU_UTILIZATION) $core_width $core_height]
