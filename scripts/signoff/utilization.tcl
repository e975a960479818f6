# standard cells (with SRAMs and partitions at the top) over the core, without fill and decap
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "$level: die %.2f %.2f %.2f %.2f um, %.2f x %.2f um" [um [$die xMin]] [um [$die yMin]] \
  [um [$die xMax]] [um [$die yMax]] [um [$die dx]] [um [$die dy]]]
puts [format "$level: core %.2f %.2f %.2f %.2f um, %.2f x %.2f um" [um [$core xMin]] [um [$core yMin]] \
  [um [$core xMax]] [um [$core yMax]] [um [$core dx]] [um [$core dy]]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0 || $cell_area <= 0} {
  error "core area $core_area um2, cell area $cell_area um2"
}
puts [format "$level: cells %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
set target [dict get {svu_chan 58 svu_top 52} $level]
record utilization utilization core [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] <= $target %
