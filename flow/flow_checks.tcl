# the flow stops here on a constraint that names nothing, an unconstrained endpoint,
# an illegal macro or a supply pin off its net
set block [ord::get_db_block]
set failures {}

# sdc names
utl::redirectStringBegin
read_sdc $::env(SVU_SDC)
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "sdc: $line"
  }
}

# unconstrained endpoints; check_setup also lists a block's pins that only a set_max_delay from an
# asynchronous input reaches, so each listed endpoint must lack a timed path too
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::redirectStringEnd]
set unconstrained {}
foreach line [lrange [split $messages "\n"] 1 end] {
  set endpoint [string trim $line]
  if {$endpoint eq ""} {
    continue
  }
  utl::redirectStringBegin
  report_checks -to $endpoint -path_delay max
  set path [utl::redirectStringEnd]
  if {![string match "*slack (*" $path]} {
    lappend unconstrained $endpoint
  }
}
if {[llength $unconstrained]} {
  lappend failures "sdc: [llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 4]"
}

# macros
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    lappend failures "macro: $name is not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro: $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro: $name is rotated ([$macro getOrient])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# supplies, after connecting the cells that placement added
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[llength [$net getSWires]] == 0} {
    lappend failures "supply: [$net getName] has no grid"
  } elseif {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend failures "supply: [$net getName]: $message"
  }
}

foreach failure [lrange $failures 0 19] {
  puts "check: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] flow checks failed"
}
puts "check: constraints, macros and supplies clean"
