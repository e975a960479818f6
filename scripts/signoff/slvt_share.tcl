# logic cells by threshold flavour, without fill, decap and taps
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    error "cell [$inst getName] of [$master getName] has no threshold flavour"
  }
  dict incr flavours $flavour
}
set cells [tcl::mathop::+ 0 {*}[dict values $flavours]]
if {$cells == 0} {
  error "no logic cells"
}
puts "$level: $cells logic cells, by flavour [lsort -stride 2 $flavours]"
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
record slvt_share share "$slvt/$cells" [format %.1f [expr {100.0 * $slvt / $cells}]] <= 35 %
