# clock path slew limits of a constraints file, by clock
proc clock_path_limits {sdc clocks} {
  set limits {}
  set command ""
  foreach line [split [read [open [need $sdc]]] "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set words [string trim $command]
    set command ""
    if {![regexp {^set_max_transition\s.*-clock_path\M} $words]} {
      continue
    }
    if {![regexp {\s(\d+(?:\.\d+)?)\s} $words -> limit] || ![regexp {get_clocks\s+\{?([^\]\}]+)} $words -> names]} {
      error "clock slew limit not understood: $words"
    }
    foreach name $names {
      foreach clock [dict get $clocks $name] {
        dict set limits $clock $limit
      }
    }
  }
  return $limits
}

proc clock_network {clock} {
  set network {}
  set waiting [get_property $clock sources]
  while {[llength $waiting]} {
    set driver [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach load [connected_pins $driver] {
      if {![$load is_leaf] || ![$load is_load] || [dict exists $network $load]} {
        continue
      }
      if {[get_name $clock] ni [lmap reached [get_property $load clocks] {get_name $reached}]} {
        continue
      }
      dict set network $load 1
      if {[get_property $load is_register_clock]} {
        continue
      }
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        if {![dict exists $network $output]} {
          dict set network $output 1
          lappend waiting $output
        }
      }
    }
  }
  return [dict keys $network]
}

set identity [dict create]
foreach clock [get_clocks *] {
  dict set identity [get_name $clock] [get_name $clock]
}
set limits [clock_path_limits $::env(SVU_SDC) $identity]
foreach copy $copies {
  set limits [dict merge $limits [clock_path_limits $::env(SVU_CHAN_SDC) [copy_clocks $copy]]]
}

if {[dict size $limits] == 0} {
  record clock_slew slew - - unset - ps
}
dict for {name limit} $limits {
  set worst {0 -}
  set network [clock_network [get_clocks $name]]
  puts "$name: [llength $network] pins in the clock network"
  foreach pin $network {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  record clock_slew slew $name:[lindex $worst 1] [ps [lindex $worst 0]] <= $limit ps
}
