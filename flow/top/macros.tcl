set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lmap pair [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]] {lindex $pair 1}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# both kinds have every pin on their west edge: mirrored about y the first of a pair faces the second
# across a shared pin channel, and no macro is ever rotated
set pin_channel 10.8
set back_gap 4.32

# line-buffer banks in one row above the band of staging queues over the partitions, the row and the
# pointer-cache pair at its west end centred together
set banks [macros_of fakeregfile_128x64]
set caches [macros_of fakeram_256x64]
set partition [lindex [macros_of $::env(SVU_PARTITION)] 0]
set row_y [expr {[ord::dbu_to_microns [[$partition getBBox] yMax]] + 21.6}]
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of [lindex $caches 0]] cache_width cache_height
set pairs [expr {[llength $banks] / 2}]
set row_width [expr {[llength $banks] * $bank_width + $pairs * $pin_channel + ($pairs - 1) * $back_gap}]
set cache_span [expr {$back_gap + 2 * $cache_width + $pin_channel}]
set row_x [expr {($width - $row_width - $cache_span) / 2 + $cache_span}]
set x $row_x
foreach {west east} $banks {
  place_macro -macro_name [$west getName] -location [list $x $row_y] -orientation MY
  set x [expr {$x + $bank_width + $pin_channel}]
  place_macro -macro_name [$east getName] -location [list $x $row_y] -orientation R0
  set x [expr {$x + $bank_width + $back_gap}]
}

# pointer-cache pair at the west end of the row, beside the walker
set x [expr {$row_x - $cache_span}]
foreach {west east} $caches {
  place_macro -macro_name [$west getName] -location [list $x $row_y] -orientation MY
  set x [expr {$x + $cache_width + $pin_channel}]
  place_macro -macro_name [$east getName] -location [list $x $row_y] -orientation R0
}
