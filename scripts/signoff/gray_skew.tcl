# crossings of the partition's sign-off configuration, one dict each
proc read_crossings {path} {
  set crossings {}
  set inside 0
  foreach line [split [read [open [need $path]]] "\n"] {
    set line [string trim $line]
    if {[regexp {^\[\[?([\w.]+)\]\]?$} $line -> table]} {
      set inside [expr {$table eq "crossing"}]
      if {$inside} {
        lappend crossings {}
      }
      continue
    }
    if {!$inside || $line eq "" || [string match #* $line]} {
      continue
    }
    if {[regexp {^(\w+)\s*=\s*"([^"]*)"$} $line -> key value]} {
      lset crossings end [dict replace [lindex $crossings end] $key $value]
    } elseif {[regexp {^(\w+)\s*=\s*\[(.*)\]$} $line -> key values]} {
      lset crossings end [dict replace [lindex $crossings end] $key [regexp -all -inline {[^",\s]+} $values]]
    } else {
      error "crossing entry line not understood: $line"
    }
  }
  return $crossings
}

proc by_lane {cells} {
  set lanes {}
  foreach cell $cells {
    set lane ""
    regexp {g_lane\[(\d+)\]} [get_full_name $cell] -> lane
    dict lappend lanes $lane $cell
  }
  return $lanes
}

# synthesis may share a pointer's top bit with another register of the same clock, so a bit counts from
# whichever register of the launching clock drives it
proc path_arrival {side clocks pin named} {
  set ends [find_timing_paths -from $clocks -to $pin -path_delay $side -unconstrained -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no path from [get_name $clocks] to [get_full_name $pin]"
  }
  set path [[lindex $ends 0] path]
  set launch [get_full_name [[[$path start_path] pin] instance]]
  if {$side eq "max" && $launch ni $named} {
    puts "[get_full_name $pin]: launched by $launch, which the crossing entry does not name"
  }
  return [expr {[$path arrival] * 1e12}]
}

set buses 0
foreach crossing [read_crossings $::env(SVU_CROSSINGS)] {
  if {[dict get $crossing scheme] ne "synchroniser"} {
    continue
  }
  foreach copy [expr {[llength $copies] ? $copies : {""}}] {
    set prefix [string trimleft $copy/ /]
    set sources [by_lane [get_cells [lmap pattern [dict get $crossing from] {string cat $prefix $pattern}]]]
    set targets [by_lane [get_cells [lmap pattern [dict get $crossing to] {string cat $prefix $pattern}]]]

    # a synchronized bus of more than one bit is a Gray count
    dict for {lane stages} $targets {
      if {[llength $stages] < 2} {
        continue
      }
      if {![dict exists $sources $lane]} {
        error "no pointer register for [lindex [dict get $crossing to] 0] in lane $lane of $copy"
      }
      set named [lmap cell [dict get $sources $lane] {get_full_name $cell}]
      set clocks [get_clocks [lsort -unique [lmap pin [get_pins -of_objects [dict get $sources $lane] -filter "is_clock"] {
        get_name [get_property $pin clocks]
      }]]]
      regexp {(u_\w+_sync)} [lindex [dict get $crossing to] 0] -> bus
      set where [string trimleft $copy/lane$lane/$bus /]
      set late {}
      set early {}
      foreach stage $stages {
        set pin [get_pins -of_objects $stage -filter "name == D"]
        lappend late [path_arrival max $clocks $pin $named]
        lappend early [path_arrival min $clocks $pin $named]
      }
      # late against late and early against early, since the bits share their clock up to its last branch
      set late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
      set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
      set spread [expr {max($late_spread, $early_spread)}]
      puts "$where: [llength $stages] bits, late arrivals [lmap value $late {ps $value}] ps, early [lmap value $early {ps $value}] ps"
      record gray_skew spread $where [ps $spread] <= 250 ps
      incr buses
    }
  }
}
if {$buses == 0} {
  error "no Gray pointer bus found among the crossings of $::env(SVU_CROSSINGS)"
}
