set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc edge_of {box die} {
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
  return ""
}

proc microns {dbu scale} {
  return [format %.3f [expr {double($dbu) / $scale}]]
}

# pins of a level
# each row: name, direction, edge, layer, position along the edge, x, y
proc collect {level block} {
  set die [$block getDieArea]
  set scale [[$block getTech] getDbUnitsPerMicron]
  set rows {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach pin [$bterm getBPins] {
      if {[$pin getPlacementStatus] ni {NONE UNPLACED}} {
        lappend boxes {*}[$pin getBoxes]
      }
    }
    if {[llength $boxes] == 0} {
      fail "$level: $name has no pin"
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set supplies $name $boxes
      continue
    }
    set direction [string map {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    foreach box $boxes {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set edge [edge_of $box $die]
      if {$edge eq ""} {
        fail "$level: $name at ([microns $x $scale], [microns $y $scale]) um is not on the die edge"
        continue
      }
      set along [expr {$edge in {north south} ? $x : $y}]
      lappend rows [list $name $direction $edge [[$box getTechLayer] getName] $along $x $y]
    }
  }
  return [list $rows $supplies]
}

# west to east on the north and south edges, south to north on the east and west edges
proc along_edges {rows} {
  set ordered {}
  foreach edge {north east south west} {
    set index 0
    foreach row [lsort -real -index 4 [lsearch -all -inline -exact -index 2 $rows $edge]] {
      lappend ordered [linsert $row end [incr index]]
    }
  }
  return $ordered
}

# intended lane order
# flow/chan/pins.tcl is sourced with place_pin recording instead of placing, so the order checked is the one that
# the floorplan hook itself gives
proc floorplan_pins {file} {
  set ::recorded {}
  rename ::place_pin ::place_pin_of_flow
  proc ::place_pin {args} {
    set name [lindex $args [expr {[lsearch -exact $args -pin_name] + 1}]]
    set location [lindex $args [expr {[lsearch -exact $args -location] + 1}]]
    lappend ::recorded [list $name {*}$location]
  }
  set status [catch {source $file} message]
  rename ::place_pin {}
  rename ::place_pin_of_flow ::place_pin
  if {$status} {
    error "$file: $message"
  }
  return $::recorded
}

proc intended_lane {recorded lane} {
  set names {}
  foreach pin [lsort -real -index 1 [lsearch -all -inline -exact -index 2 $recorded 0]] {
    set name [lindex $pin 0]
    if {[string match phy${lane}_* $name] || $name eq "rd_clk$lane"} {
      lappend names $name
    }
  }
  set expected [list rd_clk$lane phy${lane}_valid]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend expected "phy${lane}_dq\[$bit\]"
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend expected "phy${lane}_ecc\[$bit\]"
  }
  if {[lsort $names] ne [lsort $expected]} {
    fail "svu_chan: flow/chan/pins.tcl places [llength $names] pins in lane $lane on the south edge, not rd_clk$lane, valid, dq\[63:0\] and ecc\[7:0\]"
  }
  return $names
}

proc check_lane {level rows label intended} {
  set wanted {}
  foreach name $intended {
    dict set wanted $name 1
  }
  set placed {}
  foreach row [lsort -real -index 4 [lsearch -all -inline -exact -index 2 $rows south]] {
    if {[dict exists $wanted [lindex $row 0]]} {
      lappend placed [lindex $row 0]
    }
  }
  foreach name $intended {
    if {$name ni $placed} {
      fail "$level: $label pin $name is not on the south edge"
      return
    }
  }
  foreach want $intended have $placed {
    if {$want ne $have} {
      set index [lsearch -exact $intended $want]
      fail "$level: $label out of the PHY's bit order at position [expr {$index + 1}]: $have where $want belongs"
      return
    }
  }
  puts "ok   $level: $label, [llength $placed] pins in the PHY's bit order"
}

proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 100} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line ""
  return $lines
}

# tables
proc rst_table {headers rows} {
  set widths [lmap header $headers {string length $header}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  foreach line [concat [list $headers] [list {}] $rows] {
    if {$line eq {}} {
      lappend lines $rule
      continue
    }
    lappend lines [string trimright [join [lmap width $widths cell $line {format %-*s $width $cell}] " "]]
  }
  lappend lines $rule ""
  return $lines
}

proc level_section {level block rows supplies} {
  set scale [[$block getTech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lines [list $level [string repeat - [string length $level]] ""]
  lappend lines {*}[paragraph "Die [microns [$die dx] $scale] x [microns [$die dy] $scale] um, [llength $rows] signal pins."]

  set table {}
  foreach row $rows {
    lassign $row name direction edge layer along x y order
    lappend table [list "``$name``" $direction $edge $layer [microns $along $scale] [microns $x $scale] \
      [microns $y $scale] $order]
  }
  lappend lines {*}[rst_table {port dir edge layer "position (um)" "x (um)" "y (um)" order} $table]

  set table {}
  dict for {name boxes} $supplies {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    set first [lindex $boxes 0]
    set orientation [expr {[$first getDX] > [$first getDY] ? "horizontal" : "vertical"}]
    set width [microns [expr {min([$first getDX], [$first getDY])}] $scale]
    lappend table [list "``$name``" [join $layers ,] [llength $boxes] $orientation $width]
  }
  lappend lines "Supply pins:" ""
  lappend lines {*}[rst_table {port layer straps orientation "width (um)"} $table]
  return $lines
}

if {[catch {
  foreach variable {SVU_CHAN_DB SVU_TOP_DB SVU_OUT} {
    if {![info exists ::env($variable)]} {
      error "$variable is not set"
    }
  }
  foreach database [list $::env(SVU_CHAN_DB) $::env(SVU_TOP_DB)] {
    if {![file exists $database]} {
      error "missing $database"
    }
  }

  # partition
  read_db $::env(SVU_CHAN_DB)
  set chan_block [ord::get_db_block]
  if {[$chan_block getName] ne "svu_chan"} {
    error "$::env(SVU_CHAN_DB) holds [$chan_block getName], not svu_chan"
  }
  set recorded [floorplan_pins [file join $root flow chan pins.tcl]]
  lassign [collect svu_chan $chan_block] chan_rows chan_supplies
  set chan_rows [along_edges $chan_rows]
  foreach lane {0 1} {
    set lanes($lane) [intended_lane $recorded $lane]
    check_lane svu_chan $chan_rows "lane $lane" $lanes($lane)
  }

  # top
  set top_db [odb::dbDatabase_create]
  odb::read_db $top_db $::env(SVU_TOP_DB)
  set top_block [[$top_db getChip] getBlock]
  if {[$top_block getName] ne "svu_top"} {
    error "$::env(SVU_TOP_DB) holds [$top_block getName], not svu_top"
  }
  lassign [collect svu_top $top_block] top_rows top_supplies
  set top_rows [along_edges $top_rows]
  foreach channel {0 1 2 3} {
    foreach lane {0 1} {
      check_lane svu_top $top_rows "channel $channel lane $lane" [lmap name $lanes($lane) {string cat ch${channel}_ $name}]
    }
  }

  if {$failures} {
    puts "pin order: $failures faults, $::env(SVU_OUT) not written"
    exit 1
  }

  # document
  set lines [list ".. Generated by scripts/pin_order.tcl from $::env(SVU_CHAN_DB) and $::env(SVU_TOP_DB). Do not\
    edit it, run make pin-order." ""]
  lappend lines "Pin order" "=========" ""
  lappend lines {*}[paragraph "The tables give every pin of both levels as their final databases hold it. The order counts the\
    pins of an edge from west to east on the north and south edges, and from south to north on the east and west\
    edges. The position is the pin's centre along its edge, measured from the die's lower left corner. Each PHY\
    lane has been checked against the order in which flow/chan/pins.tcl places it, in the partition and under each\
    partition at the top."]
  lappend lines {*}[level_section svu_chan $chan_block $chan_rows $chan_supplies]
  lappend lines {*}[level_section svu_top $top_block $top_rows $top_supplies]
  set partial $::env(SVU_OUT).partial
  set out [open $partial w]
  puts -nonewline $out [join [lrange $lines 0 end-1] "\n"]
  puts $out ""
  close $out
  file rename -force $partial $::env(SVU_OUT)
  puts "pin order: [llength $chan_rows] partition and [llength $top_rows] top pins written to $::env(SVU_OUT)"
} message]} {
  puts "error: $message"
  exit 1
}
