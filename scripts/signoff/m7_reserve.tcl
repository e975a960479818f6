set m7 [[[ord::get_db] getTech] findLayer M7]
set die [$block getDieArea]

# reserved bands: M7 obstructions over the whole height of the block
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved 0
foreach track $tracks {
  foreach band $bands {
    if {[lindex $band 0] <= $track && $track <= [lindex $band 1]} {
      incr reserved
      break
    }
  }
}
puts "$level: [llength $bands] reserved bands, $reserved of [llength $tracks] M7 tracks"
record m7_reserve reserved_tracks "$reserved/[llength $tracks]" [format %.2f [expr {100.0 * $reserved / [llength $tracks]}]] >= 33.33 %

proc in_band {xmin xmax} {
  foreach band $::bands {
    if {$xmin < [lindex $band 1] && $xmax > [lindex $band 0]} {
      return 1
    }
  }
  return 0
}

proc on_m7 {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [[$shape getVia] getTechVia]
    }
    return [expr {$via ne "NULL" && $::m7 in [list [$via getTopLayer] [$via getBottomLayer]]}]
  }
  return [expr {[$shape getTechLayer] eq $::m7}]
}

# signal routing
set intruders {}
set unrouted 0
set routed 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
    continue
  }
  incr routed
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[on_m7 $shape] && [in_band [$shape xMin] [$shape xMax]]} {
        lappend intruders [$net getName]
        break
      }
    }
  }
}
set intruders [lsort -unique $intruders]
puts "$level: $routed routed signal nets, $unrouted without a wire"
if {[llength $intruders]} {
  puts "$level: signal nets on M7 in the reserved tracks: [lrange $intruders 0 9]"
}
record m7_reserve unrouted_nets - $unrouted <= 0 nets
record m7_reserve signal_in_reserve [lindex [concat $intruders -] 0] [llength $intruders] <= 0 nets

# supply straps keep to the free tracks too
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [[$box getBlockVia] getTechVia]
        }
        set touches [expr {$via ne "NULL" && $m7 in [list [$via getTopLayer] [$via getBottomLayer]]}]
      } else {
        set touches [expr {[$box getTechLayer] eq $m7}]
      }
      if {$touches && [in_band [$box xMin] [$box xMax]]} {
        incr straps
      }
    }
  }
}
record m7_reserve supply_in_reserve - $straps <= 0 shapes
