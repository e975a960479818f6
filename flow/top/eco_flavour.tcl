# threshold-flavour repairs for the ECO round that leave every wire as it is: the kit's R, L and SL flavours of
# a cell share footprint and pins, so a swap needs no new route (top run 6: the router, once started on this
# top, routes all of it again, over three hours)

# a flavour's rank from slowest to fastest: regular, low and super-low threshold
set ::svu_flavours {R L SL}

proc svu_flavour {inst_name} {
  set master [get_property [get_cells $inst_name] ref_name]
  if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $master -> base flavour]} {
    return [list "" ""]
  }
  return [list $base $flavour]
}

# the master of the next flavour up (+1, faster) or down (-1, slower), or "" where none may be used
proc svu_flavour_step {inst_name step} {
  lassign [svu_flavour $inst_name] base flavour
  set rank [lsearch -exact $::svu_flavours $flavour]
  if {$base eq "" || $rank < 0} {
    return ""
  }
  set rank [expr {$rank + $step}]
  if {$rank < 0 || $rank >= [llength $::svu_flavours]} {
    return ""
  }
  set name "${base}_ASAP7_75t_[lindex $::svu_flavours $rank]"
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

# registers, latches and clock gates keep their flavour: their clock-to-output and checks set the tree's balance
proc svu_flavour_free {inst_name} {
  lassign [svu_flavour $inst_name] base flavour
  return [expr {$base ne "" && ![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base]}]
}

# through the database, whose callbacks give the timer each corner's cell (replace_cell with one library's cell
# misread the other corner)
proc svu_swap {inst_name master} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "eco: no instance $inst_name or master $master"
  }
  $inst swapMaster $cell
}

# hold: cells on the data path of each missing endpoint go one flavour slower where their output keeps
# min_setup_ps of setup slack, worst path first, a round at a time (the kit's time unit, and so the timer's, is ps)
proc svu_flavour_hold {margin_ps min_setup_ps rounds} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    # the path ends belong to the timer's search and go stale at its next query: read their pins first
    # of each path (its pins run from the end back), the drivers after its start: the launching register's output
    # or the input port, so that
    # the clock tree ahead of it keeps its flavours
    set drivers {}
    foreach end $ends {
      set path_drivers {}
      foreach pin [lreverse [[$end path] pins]] {
        if {[$pin is_top_level_port]} {
          set path_drivers {}
        } elseif {[$pin is_driver]} {
          set name [get_full_name $pin]
          if {[svu_flavour_free [get_full_name [$pin instance]]]} {
            lappend path_drivers $name
          } else {
            set path_drivers {}
          }
        }
      }
      lappend drivers {*}$path_drivers
    }
    set count [llength $ends]
    set done {}
    set swaps 0
    foreach pin_name $drivers {
      set pin [get_pins $pin_name]
      set name [get_full_name [$pin instance]]
      if {[dict exists $done $name] || ![svu_flavour_free $name]} {
        continue
      }
      dict set done $name 1
      set master [svu_flavour_step $name -1]
      if {$master eq ""} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF" || $setup < $min_setup_ps} {
        continue
      }
      svu_swap $name $master
      incr swaps
    }
    # the timer's incremental update after a swap left stale required times (a setup slack of -4.3 ns that a full
    # update read as met, on the partition's database): each round ends with a full one
    sta::find_timing_cmd 1
    puts "eco: hold round $round: $count endpoints under $margin_ps ps, $swaps cells one flavour slower"
    incr swapped $swaps
    if {$swaps == 0} {
      break
    }
  }
  return $swapped
}

# slew: the driver of each net with a pin over its limit goes one flavour faster, a round at a time
proc svu_flavour_slew {rounds} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set report [file join $::env(RESULTS_DIR) 6_eco_slew_$round.rpt]
    report_check_types -max_slew -violators > $report
    set pins {}
    set stream [open $report]
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $stream
    if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} {
      error "eco: [sta::max_slew_violation_count] slew violations, none read from $report"
    }
    if {[llength $pins] == 0} {
      break
    }
    set done {}
    set count 0
    foreach pin_name [lsort -unique $pins] {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $pin_name]
      }
      if {$pin eq ""} {
        error "eco: slew report names $pin_name, which is neither a pin nor a port"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set name [get_full_name [$driver instance]]
        if {[dict exists $done $name] || ![svu_flavour_free $name]} {
          continue
        }
        dict set done $name 1
        set master [svu_flavour_step $name 1]
        if {$master ne ""} {
          svu_swap $name $master
          incr count
        }
      }
    }
    sta::find_timing_cmd 1
    puts "eco: slew round $round: [llength [lsort -unique $pins]] pins over their limit, $count drivers one flavour faster"
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
  return $swapped
}
