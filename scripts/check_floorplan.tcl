# holds a placed level and its flow settings to the floorplan and scan targets:
#   SVU_CHECK_LEVEL   chan or top
#   SVU_CHECK_DB      placed database
#   SVU_CHECK_CONFIG  the level's flow settings (config.mk)
set level $::env(SVU_CHECK_LEVEL)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# settings
set settings {}
set config [open $::env(SVU_CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "setting $name is missing"
    return ""
  }
  return [dict get $settings $name]
}

if {$level eq "chan"} {
  # the partition's floorplan aims at 50% so that the tree's and repairs' buffers end it at 58%
  set expected {SVU_UTILIZATION 50 SVU_ASPECT_RATIO 2.0 MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6}
} else {
  # the top's floorplan aims at 48% so that the tree's and repairs' buffers end it at 52%
  set expected {SVU_UTILIZATION 48 MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7}
}
dict for {name value} $expected {
  set actual [setting $name]
  if {$actual ne $value} {
    fail "setting $name is '$actual', the target is $value"
  } else {
    pass "setting $name = $value"
  }
}
if {$level eq "top" && [setting SVU_CHANNEL] > 12} {
  fail "partition channels of [setting SVU_CHANNEL] um, wider than 12 um"
}

read_db $::env(SVU_CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization: cells, taps and macros over the core
set area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master isFiller]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
set target [setting SVU_UTILIZATION]
# the core is sized on the synthesized cells; placement first drops the synthesis buffers, and repair and the
# clock tree then add cells again
if {$utilization < $target - 8 || $utilization > $target + 8} {
  fail [format "utilization %.1f%%, the target is %s%%" $utilization $target]
} else {
  pass [format "utilization %.1f%%, the target is %s%%" $utilization $target]
}

# outline
if {$level eq "chan"} {
  set ratio [expr {double([$core dy]) / [$core dx]}]
  if {abs($ratio - [setting SVU_ASPECT_RATIO]) > 0.1} {
    fail [format "core aspect %.2f, target %s" $ratio [setting SVU_ASPECT_RATIO]]
  } else {
    pass [format "core %.2f x %.2f um, aspect %.2f" [um [$core dx]] [um [$core dy]] $ratio]
  }
}

# pin sides and order
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  return [$bterm getBBox]
}

proc side {name} {
  set box [pin_box $name]
  set die [[ord::get_db_block] getDieArea]
  if {$box eq "" || [$box dx] == 0} {
    return none
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

proc centre_x {name} {
  set box [pin_box $name]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc names {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

proc expect_side {pattern wanted} {
  set wrong {}
  set names [names $pattern]
  foreach name $names {
    if {[side $name] ne $wanted} {
      lappend wrong "$name ([side $name])"
    }
  }
  if {[llength $names] == 0} {
    fail "no pin matches $pattern"
  } elseif {[llength $wrong]} {
    fail "[llength $wrong] pins of $pattern off the $wanted edge: [lrange $wrong 0 3]"
  } else {
    pass "[llength $names] pins of $pattern on the $wanted edge"
  }
}

proc expect_ascending {label names} {
  set last ""
  foreach name $names {
    set x [centre_x $name]
    if {$last ne "" && $x <= $last} {
      fail "$label out of order at $name"
      return
    }
    set last $x
  }
  pass "$label in order from west to east"
}

if {$level eq "chan"} {
  foreach pattern {phy* rd_clk* ctl_*} {
    expect_side $pattern south
  }
  foreach pattern {core_clk core_rst_n req_* ret_* stat_* scan_* test_mode} {
    expect_side $pattern north
  }
  foreach lane {0 1} {
    expect_ascending "lane $lane data bits" [names phy${lane}_dq*]
    set xs [lmap name [concat [names phy${lane}_*] rd_clk$lane] {centre_x $name}]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    if {abs([centre_x rd_clk$lane] - $middle) > 0.05 * $span} {
      fail "rd_clk$lane is not in the middle of its lane"
    } else {
      pass "rd_clk$lane in the middle of its lane"
    }
  }
  set lane0 [lmap name [concat [names phy0_*] rd_clk0] {centre_x $name}]
  set controller [lmap name [names ctl_*] {centre_x $name}]
  set lane1 [lmap name [concat [names phy1_*] rd_clk1] {centre_x $name}]
  if {[tcl::mathfunc::max {*}$lane0] < [tcl::mathfunc::min {*}$controller] &&
      [tcl::mathfunc::max {*}$controller] < [tcl::mathfunc::min {*}$lane1]} {
    pass "lane 0, controller and lane 1 from west to east"
  } else {
    fail "lane 0, controller and lane 1 are not in order from west to east"
  }
} else {
  foreach pattern {ch* core_clk} {
    expect_side $pattern south
  }
  expect_side axi_* north
  foreach pattern {apb_* core_rst_n scan_en scan_clk {scan_in\[[0-9]\]} {scan_in\[1[01]\]} {scan_out\[[89]\]}
      {scan_out\[1[01]\]} test_mode} {
    expect_side $pattern west
  }
  expect_side {scan_out\[[0-7]\]} north
  expect_side {scan_in\[1[2-5]\]} east
  expect_side {scan_out\[1[2-5]\]} east
}

# macros: orientation, rows, channels and keep-outs
proc by_name {insts} {
  return [lmap pair [lsort -dictionary -index 0 [lmap inst $insts {list [$inst getName] $inst}]] {lindex $pair 1}]
}

if {$level eq "top"} {
  set partitions {}
  set banks {}
  set caches {}
  foreach macro $macros {
    switch [[$macro getMaster] getName] {
      svu_chan {lappend partitions $macro}
      fakeregfile_128x64 {lappend banks $macro}
      fakeram_256x64 {lappend caches $macro}
    }
  }
  foreach macro $macros {
    if {[$macro getOrient] ni {R0 MY}} {
      fail "[$macro getName] is placed [$macro getOrient]; macros are only mirrored about y"
    }
  }
  pass "[llength $macros] macros checked for rotation"

  set partitions [by_name $partitions]
  set previous ""
  foreach partition $partitions {
    set box [$partition getBBox]
    if {[$box yMin] != [$core yMin] || [$partition getOrient] ne "R0"} {
      fail "[$partition getName] does not stand upright on the south edge of the core"
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$channel < 0 || $channel > 12} {
        fail [format "channel of %.2f um between [$previous getName] and [$partition getName]" $channel]
      }
      foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {![[$inst getMaster] isBlock] && [$cell xMin] >= [[$previous getBBox] xMax] && [$cell xMax] <= [$box xMin] &&
            [$cell yMax] <= [$box yMax] && ![string match {BUF*} [[$inst getMaster] getName]] &&
            ![string match {INV*} [[$inst getMaster] getName]] && ![string match {TAP*} [[$inst getMaster] getName]]} {
          fail "[$inst getName] ([[$inst getMaster] getName]) is logic in a partition channel"
        }
      }
    }
    set previous $partition
  }
  pass "[llength $partitions] partitions west to east on the south edge"
  set x [centre_x core_clk]
  if {$x <= [[[lindex $partitions 1] getBBox] xMax] || $x >= [[[lindex $partitions 2] getBBox] xMin]} {
    fail "core_clk does not enter between the second and third partitions"
  }

  set banks [by_name $banks]
  set row [[[lindex $banks 0] getBBox] yMin]
  foreach {west east} $banks {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      fail "banks [$west getName] and [$east getName] do not face each other"
    }
    if {[[$west getBBox] yMin] != $row || [[$east getBBox] yMin] != $row} {
      fail "banks [$west getName] and [$east getName] are out of the row"
    }
  }
  set row_west [[[lindex $banks 0] getBBox] xMin]
  foreach cache $caches {
    set row_west [expr {min($row_west, [[$cache getBBox] xMin])}]
  }
  set row_centre [um [expr {($row_west + [[[lindex $banks end] getBBox] xMax]) / 2}]]
  if {abs($row_centre - [um [$die dx]] / 2) > 1.0} {
    fail [format "macro row centred at %.2f um, the block at %.2f um" $row_centre [expr {[um [$die dx]] / 2}]]
  }
  pass "[llength $banks] banks in one row, mirrored in pairs, centred with the pointer caches"
  foreach cache $caches {
    if {[[$cache getBBox] xMax] > [[[lindex $banks 0] getBBox] xMin]} {
      fail "pointer cache [$cache getName] is not at the west end of the bank row"
    }
  }

  # keep-outs: no row, so no legal place for a cell, within the halo of a macro
  set halo_x [ord::microns_to_dbu [setting MACRO_ROWS_HALO_X]]
  set halo_y [ord::microns_to_dbu [setting MACRO_ROWS_HALO_Y]]
  set intruders 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
      set keep_out [$macro getBBox]
      if {[$box xMax] > [$keep_out xMin] - $halo_x && [$box xMin] < [$keep_out xMax] + $halo_x &&
          [$box yMax] > [$keep_out yMin] - $halo_y && [$box yMin] < [$keep_out yMax] + $halo_y} {
        incr intruders
      }
    }
  }
  if {$intruders} {
    fail "$intruders rows reach into the keep-out around the macros"
  } else {
    pass "no row within [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um of a macro"
  }

  # a third of the M7 tracks under obstructions over the whole block
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set covered 0
  foreach track $tracks {
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $m7 && [$box xMin] <= $track && $track <= [$box xMax] &&
          [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        incr covered
        break
      }
    }
  }
  set share [expr {double($covered) / [llength $tracks]}]
  if {$share < 1.0 / 3} {
    fail [format "%.1f%% of the M7 tracks reserved, a third is the target" [expr {100 * $share}]]
  } else {
    pass [format "%.1f%% of the M7 tracks reserved for the chip" [expr {100 * $share}]]
  }
}

# supply layers
set top_layer [setting MAX_ROUTING_LAYER]
set top_number [string range $top_layer 1 end]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [string range [$layer getName] 1 end] > $top_number} {
        fail "supply wire of [$net getName] on [$layer getName], above $top_layer"
        break
      }
    }
  }
}
if {$level eq "chan"} {
  foreach supply {VDD VSS} {
    set layers {}
    foreach pin [[$block findBTerm $supply] getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "M6"} {
      fail "$supply pins on [lsort -unique $layers], the target is M6"
    } else {
      pass "$supply pins on M6"
    }
  }
}

# scan: every flop a scan flop, chains stitched and balanced
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFH* $name]} {
    incr plain
  }
  if {[string match SDFH* $name]} {
    lappend scan_flops $inst
  }
}
if {$plain} {
  fail "$plain flops without scan"
} else {
  pass "[llength $scan_flops] scan flops, no plain flop but the reset synchronizers"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set chains {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        set next $inst
      } elseif {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]] && $length == 0} {
        set net [[$inst findITerm Y] getNet]
        set next buffer
      }
    }
    if {$next eq "buffer"} {
      continue
    }
    if {$next eq ""} {
      break
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$length > [llength $scan_flops]} {
      fail "chain $index loops"
      break
    }
  }
  if {$length == 0} {
    continue
  }
  lappend chains $index
  lappend lengths $length
  if {[string match *sync*.meta* [$last getName]]} {
    fail "chain $index ends on the synchronizer stage [$last getName]"
  }
}
set stitched [tcl::mathop::+ 0 {*}$lengths]
if {[llength $chains] == 0} {
  fail "no chain is stitched"
} elseif {$stitched != [llength $scan_flops]} {
  fail "chains hold $stitched of [llength $scan_flops] scan flops"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains of unequal length: $lengths"
} else {
  pass "chains [join $chains ,] hold every scan flop, lengths $lengths"
}
set loose 0
foreach flop $scan_flops {
  set net [[$flop findITerm SE] getNet]
  if {$net eq "NULL"} {
    incr loose
  }
}
if {$loose} {
  fail "$loose scan flops with SE unconnected"
}

puts "$level: [expr {$failures ? "$failures checks failed" : "floorplan and scan targets met"}]"
if {$failures} {
  exit 1
}
