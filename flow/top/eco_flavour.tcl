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

# the master of the next flavour up (+1, faster) or down (-1, slower), or "" where none may be used. A placed
# flop may take another flavour of its own cell although the list of cells not to use names it (SDF*, which
# keeps synthesis and repair from choosing scan flops), so the launching flops' step passes placed = 1
proc svu_flavour_step {inst_name step {placed 0}} {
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
    if {[string match $pattern $name] && !($placed && [string match $pattern [get_property [get_cells $inst_name] ref_name]])} {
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
  # the timer's name, whose brackets the database keeps escaped (u_desc.desc\[308\]), through the timer's own cell
  set inst [sta::sta_to_db_inst [get_cells $inst_name]]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "eco: no instance $inst_name or master $master"
  }
  $inst swapMaster $cell
}

# hold: cells on the data path of each missing endpoint go one flavour slower where their output keeps
# min_setup_ps of setup slack, worst path first, a round at a time (the kit's time unit, and so the timer's, is ps).
# A path with no such cell, such as a scan link from one flop's output straight to the next one's SI, takes its
# launching flop one flavour slower instead, under the same setup floor at its output: the flavours of a flop
# share its footprint, and its clock pin's load differs by under 4% (SDFHx1 at FF: R 0.520 fF, L 0.540 fF), so
# the tree's balance stays (top run 7: the link from u_desc into u_regs, -4.6 ps in shift at SS)
proc svu_flavour_register {inst_name} {
  lassign [svu_flavour $inst_name] base flavour
  return [expr {$base ne "" && [regexp {^(DFF|SDF)} $base]}]
}

proc svu_flavour_slower_ok {pin_name min_setup_ps} {
  set pin [get_pins $pin_name]
  set name [get_full_name [$pin instance]]
  if {[svu_flavour_step $name -1] eq ""} {
    return 0
  }
  set setup [get_property $pin slack_max]
  return [expr {$setup ne "" && $setup ne "INF" && $setup >= $min_setup_ps}]
}

proc svu_flavour_hold {margin_ps min_setup_ps rounds} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    # the path ends belong to the timer's search and go stale at its next query: read their pins first.
    # Of each path (its pins run from the end back), the drivers after its start: the launching register's output
    # or the input port, so that the clock tree ahead of it keeps its flavours
    set records {}
    foreach end $ends {
      set path_drivers {}
      set launch ""
      foreach pin [lreverse [[$end path] pins]] {
        if {[$pin is_top_level_port]} {
          set path_drivers {}
          set launch ""
        } elseif {[$pin is_driver]} {
          set name [get_full_name $pin]
          if {[svu_flavour_free [get_full_name [$pin instance]]]} {
            lappend path_drivers $name
          } else {
            set path_drivers {}
            set launch ""
            if {[svu_flavour_register [get_full_name [$pin instance]]]} {
              set launch $name
            }
          }
        }
      }
      lappend records [list $path_drivers $launch]
    }
    set count [llength $ends]
    # slack queries from here on
    set drivers {}
    set launches {}
    foreach record $records {
      lassign $record path_drivers launch
      set open 0
      foreach name $path_drivers {
        if {[svu_flavour_slower_ok $name $min_setup_ps]} {
          set open 1
          break
        }
      }
      if {$open} {
        lappend drivers {*}$path_drivers
      } elseif {$launch ne ""} {
        lappend launches $launch
      }
    }
    set done {}
    set swaps 0
    set flops 0
    foreach pin_name $drivers {
      set name [get_full_name [[get_pins $pin_name] instance]]
      if {[dict exists $done $name] || ![svu_flavour_free $name]} {
        continue
      }
      dict set done $name 1
      if {[svu_flavour_slower_ok $pin_name $min_setup_ps]} {
        svu_swap $name [svu_flavour_step $name -1]
        incr swaps
      }
    }
    foreach pin_name $launches {
      set name [get_full_name [[get_pins $pin_name] instance]]
      if {[dict exists $done $name]} {
        continue
      }
      dict set done $name 1
      # every output of the flop keeps the floor, not only the one on this path, and so do its data inputs, since
      # the slower flavour's setup time is longer
      set ok 1
      foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] eq "output" ||
            ([get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "CLK")} {
          # an input that no path reaches (INF) has nothing to lose
          set setup [get_property $pin slack_max]
          if {$setup eq "" || ($setup ne "INF" && $setup < $min_setup_ps)} {
            set ok 0
          }
        }
      }
      set master [svu_flavour_step $name -1 1]
      if {$ok && $master ne ""} {
        svu_swap $name $master
        incr flops
      }
    }
    # the timer's incremental update after a swap left stale required times (a setup slack of -4.3 ns that a full
    # update read as met, on the partition's database): each round ends with a full one
    sta::find_timing_cmd 1
    puts "eco: hold round $round: $count endpoints under $margin_ps ps, $swaps cells and $flops launching flops one flavour slower"
    incr swapped [expr {$swaps + $flops}]
    if {$swaps + $flops == 0} {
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

# hold on paths that start at a port or a partition pin, where no flop launches and no data-path cell has a
# slower flavour left: the capturing flop's gated branch takes its own delay buffers (the single-load buffers
# ahead of its clock gate, which the tree put in to balance the branch) one flavour faster, so that the gated group
# is clocked earlier. A swap stays only if the group's data inputs keep min_setup_ps of setup and the hold at its
# outputs stays at least what it was or output_floor_ps, whichever is less (top run 7: axi_araddr[13] into
# u_axi.queue_addr[393] and the partitions' ret_data into u_reasm's arrival flops, -6.4 and -2.5 ps at FF, behind
# five and one such buffers)
proc svu_driver_of {pin} {
  return [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
}

proc svu_loads_of {pin} {
  return [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
}

# the clock gate above a flop's clock pin through buffers, and the single-load buffers ahead of that gate
proc svu_branch {clock_pin} {
  set gate ""
  set pin $clock_pin
  for {set depth 0} {$depth < 16 && $gate eq ""} {incr depth} {
    set driver [svu_driver_of $pin]
    if {[llength $driver] != 1} {
      return [list "" {}]
    }
    set cell [get_full_name [$driver instance]]
    set base [lindex [svu_flavour $cell] 0]
    if {[regexp {^ICG} $base]} {
      set gate $cell
    } elseif {[regexp {^BUF} $base]} {
      set pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
    } else {
      return [list "" {}]
    }
  }
  if {$gate eq ""} {
    return [list "" {}]
  }
  set chain {}
  set pin [get_pins -of_objects [get_cells $gate] -filter "lib_pin_name == CLK"]
  while {1} {
    set driver [svu_driver_of $pin]
    if {[llength $driver] != 1 || [llength [svu_loads_of $driver]] != 1} {
      break
    }
    set cell [get_full_name [$driver instance]]
    if {![regexp {^BUF} [lindex [svu_flavour $cell] 0]]} {
      break
    }
    lappend chain $cell
    set pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
  }
  return [list $gate $chain]
}

# the flops under a clock gate, through its branch's buffers
proc svu_gate_flops {gate} {
  return [lindex [svu_tree_below $gate 0] 0]
}

# the worst setup slack at a group's data inputs and hold slack at its outputs, in ps
proc svu_group_slack {flops} {
  set setup 1e9
  set hold 1e9
  foreach flop $flops {
    foreach pin [get_pins -of_objects [get_cells $flop]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "CLK"} {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $setup} {
          set setup $slack
        }
      } elseif {[get_property $pin direction] eq "output"} {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $hold} {
          set hold $slack
        }
      }
    }
  }
  return [list $setup $hold]
}

# the hold paths under the margin whose data start at a port or at a partition's pin, as {capture endpoint drivers}.
# With links set, also the paths from a register that still miss hold after the launching steps, such as a scan link
# whose launching flop and hold buffers are at the slowest flavour (top run 9: u_regs.prdata[2] into the tag
# table's entries[263], -2.1 ps in shift at FF, where the tag table's branch takes scan_clk 84 ps after the APB one)
proc svu_capture_records {margin_ps {links 0}} {
  set ends [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
  # read the paths before any query. A path's pins begin with its launching clock's tree, so the start that counts
  # is the last port or fixed cell on it: keep the paths whose data start at a port or at a partition's pin (a
  # cell that is neither a register nor free), with the free drivers after that start
  set records {}
  foreach end $ends {
    set pins [lreverse [[$end path] pins]]
    set kind ""
    set drivers {}
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        set kind port
        set drivers {}
      } elseif {[$pin is_driver]} {
        set cell [get_full_name [$pin instance]]
        if {[svu_flavour_free $cell]} {
          lappend drivers [get_full_name $pin]
        } else {
          set kind [expr {[svu_flavour_register $cell] ? "register" : "fixed"}]
          set drivers {}
        }
      }
    }
    if {$kind eq "" || ($kind eq "register" && !($links && [$end slack] < 0))} {
      continue
    }
    set capture [get_full_name [[lindex $pins end] instance]]
    lappend records [list $capture [get_full_name [lindex $pins end]] $drivers]
  }
  return $records
}

# each cell one flavour faster where it has one, as {cell old_master} pairs for taking back
proc svu_swap_faster {cells placed} {
  set swapped {}
  foreach cell $cells {
    set master [svu_flavour_step $cell 1 $placed]
    if {$master ne ""} {
      lappend swapped [list $cell [get_property [get_cells $cell] ref_name]]
      svu_swap $cell $master
    }
  }
  return $swapped
}

proc svu_take_back {swapped} {
  foreach swap $swapped {
    svu_swap {*}$swap
  }
  sta::find_timing_cmd 1
}

proc svu_flavour_capture {margin_ps min_setup_ps output_floor_ps {links 0}} {
  set records [svu_capture_records $margin_ps $links]
  set done {}
  set kept 0
  foreach record $records {
    lassign $record capture end_pin drivers
    set open 0
    foreach name $drivers {
      if {[svu_flavour_slower_ok $name $min_setup_ps]} {
        set open 1
      }
    }
    if {$open || ![svu_flavour_register $capture]} {
      continue
    }
    lassign [svu_branch [get_pins -of_objects [get_cells $capture] -filter "lib_pin_name == CLK"]] gate chain
    if {$gate eq "" || [dict exists $done $gate]} {
      continue
    }
    dict set done $gate 1
    set flops [svu_gate_flops $gate]
    lassign [svu_group_slack $flops] setup_before hold_before
    set end_before [get_property [get_pins $end_pin] slack_min]
    set swapped [svu_swap_faster $chain 0]
    if {[llength $swapped] == 0} {
      continue
    }
    sta::find_timing_cmd 1
    lassign [svu_group_slack $flops] setup_after hold_after
    set end_after [get_property [get_pins $end_pin] slack_min]
    set floor [expr {min($hold_before, $output_floor_ps)}]
    if {$setup_after < $min_setup_ps || $hold_after < $floor || $end_after <= $end_before} {
      svu_take_back $swapped
      set verdict "taken back"
    } else {
      incr kept [llength $swapped]
      set verdict "kept"
    }
    puts [format "eco: capture branch of %s (%d flops): %d delay buffers one flavour faster, %s; %s hold %.1f to %.1f ps, the group's setup %.1f to %.1f ps and output hold %.1f to %.1f ps" \
      $gate [llength $flops] [llength $swapped] $verdict $end_pin $end_before $end_after $setup_before $setup_after $hold_before $hold_after]
  }
  return $kept
}

# a second step for the paths still under the margin after the first: the capturing flop's own clock path below its
# gate, the buffer nearest the flop first and then up to the gate itself, one flavour faster a cell at a time. A
# swap stays only if the flops below that cell keep min_setup_ps of setup at their data inputs and at least what
# they had or output_floor_ps, whichever is less, of hold at their outputs, the gate's own enable checks keep what they
# had or those floors, and the endpoint improves (top run 7's second ECO round: u_chan3/ret_data[105] into
# u_reasm's channel 3 arrival_data[105], -0.3 ps at FF, whose delay buffer ahead of the gate was at the fastest
# flavour, under an ICGx2 and three BUFx12f of the low flavour)
proc svu_clock_path_below_gate {clock_pin} {
  set cells {}
  set pin $clock_pin
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [svu_driver_of $pin]
    if {[llength $driver] != 1} {
      return {}
    }
    set cell [get_full_name [$driver instance]]
    set base [lindex [svu_flavour $cell] 0]
    lappend cells $cell
    if {[regexp {^ICG} $base]} {
      return $cells
    } elseif {[regexp {^BUF} $base]} {
      set pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
    } else {
      return {}
    }
  }
  return {}
}

# the worst setup and hold slack at a clock gate's enable pins, in ps
proc svu_gate_slack {gate} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [get_cells $gate] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $hold} {
      set hold $slack
    }
  }
  return [list $setup $hold]
}

proc svu_flavour_below_gate {margin_ps min_setup_ps output_floor_ps {links 0}} {
  set records [svu_capture_records $margin_ps $links]
  set tried {}
  set kept 0
  foreach record $records {
    lassign $record capture end_pin drivers
    if {![svu_flavour_register $capture]} {
      continue
    }
    set cells [svu_clock_path_below_gate [get_pins -of_objects [get_cells $capture] -filter "lib_pin_name == CLK"]]
    foreach cell $cells {
      set end_before [get_property [get_pins $end_pin] slack_min]
      if {$end_before eq "" || $end_before eq "INF" || $end_before >= $margin_ps} {
        break
      }
      if {[dict exists $tried $cell]} {
        continue
      }
      dict set tried $cell 1
      set master [svu_flavour_step $cell 1 1]
      if {$master eq ""} {
        continue
      }
      set gate [regexp {^ICG} [lindex [svu_flavour $cell] 0]]
      set flops [svu_gate_flops $cell]
      lassign [svu_group_slack $flops] setup_before hold_before
      lassign {1e9 1e9} gate_setup_before gate_hold_before
      if {$gate} {
        lassign [svu_gate_slack $cell] gate_setup_before gate_hold_before
      }
      set old [get_property [get_cells $cell] ref_name]
      svu_swap $cell $master
      sta::find_timing_cmd 1
      lassign [svu_group_slack $flops] setup_after hold_after
      lassign {1e9 1e9} gate_setup_after gate_hold_after
      if {$gate} {
        lassign [svu_gate_slack $cell] gate_setup_after gate_hold_after
      }
      set end_after [get_property [get_pins $end_pin] slack_min]
      if {$setup_after < $min_setup_ps || $hold_after < min($hold_before, $output_floor_ps) ||
          $gate_setup_after < min($gate_setup_before, $min_setup_ps) ||
          $gate_hold_after < min($gate_hold_before, $output_floor_ps) || $end_after <= $end_before} {
        svu_swap $cell $old
        sta::find_timing_cmd 1
        set verdict "taken back"
      } else {
        incr kept
        set verdict "kept"
      }
      puts [format "eco: below the gate, %s (%s to %s, %d flops): %s; %s hold %.1f to %.1f ps, the flops' setup %.1f to %.1f ps and output hold %.1f to %.1f ps" \
        $cell $old $master [llength $flops] $verdict $end_pin $end_before $end_after $setup_before $setup_after \
        $hold_before $hold_after]
    }
  }
  return $kept
}

# core_clk skew through both levels: the latest gated groups of the top take their branch one flavour faster, until
# every top flop's late arrival at the slow corner is within skew_ps of the earliest top flop or SRAM clock pin
# (top run 9: the tag table's groups at up to 576.2 ps against 467.2 ps at u_view_out.beat_data[97], 109.1 ps in
# the flat session, whose arrivals this session's equal at the top's own sinks). The branch ahead of the gate goes
# first, then the gate and the buffers below it, and each swap stays under the floors of the capture steps
proc svu_core_arrival {pin_name} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
  set times [::clock_arrival::edges $vertex rise max]
  set key [list core_clk slow rise]
  if {![dict exists $times $key]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $key]]
}

proc svu_core_sinks {} {
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell eq $::env(SVU_PARTITION)} {
      continue
    }
    set name [sta::get_full_name $pin]
    set arrival [svu_core_arrival $name]
    if {$arrival ne ""} {
      lappend sinks [list $arrival $name [expr {$cell in {fakeregfile_128x64 fakeram_256x64}}]]
    }
  }
  if {[llength $sinks] == 0} {
    error "eco: core_clk reaches no register of the top"
  }
  return [lsort -real -index 0 $sinks]
}

proc svu_flavour_skew {skew_ps min_setup_ps output_floor_ps} {
  sta::find_timing_cmd 1
  set sinks [svu_core_sinks]
  set earliest [lindex $sinks 0 0]
  set bound [expr {$earliest + $skew_ps}]
  puts [format "eco: skew: %d sinks, earliest %.1f ps at %s, latest %.1f ps at %s, bound %.1f ps" [llength $sinks] \
    $earliest [lindex $sinks 0 1] [lindex $sinks end 0] [lindex $sinks end 1] $bound]
  set tried {}
  set kept 0
  foreach sink [lreverse $sinks] {
    lassign $sink arrival pin memory
    if {$arrival <= $bound} {
      break
    }
    if {$memory} {
      continue
    }
    set below [svu_clock_path_below_gate $pin]
    lassign [svu_branch $pin] gate chain
    if {$gate eq ""} {
      puts "eco: skew: $pin at [format %.1f $arrival] ps has no gated branch"
      continue
    }
    set flops [svu_gate_flops $gate]
    # the branch ahead of the gate together, then one cell at a time from the gate down
    set steps [list $chain]
    foreach cell [lreverse $below] {
      lappend steps [list $cell]
    }
    foreach cells $steps {
      set arrival [svu_core_arrival $pin]
      if {$arrival <= $bound} {
        break
      }
      set group $flops
      if {[llength $cells] == 1 && [lindex $cells 0] ne $gate} {
        set group [svu_gate_flops [lindex $cells 0]]
      }
      lassign [svu_group_slack $group] setup_before hold_before
      lassign [svu_gate_slack $gate] gate_setup_before gate_hold_before
      set fresh {}
      foreach cell $cells {
        if {![dict exists $tried $cell]} {
          dict set tried $cell 1
          lappend fresh $cell
        }
      }
      set swapped [svu_swap_faster $fresh 1]
      if {[llength $swapped] == 0} {
        continue
      }
      sta::find_timing_cmd 1
      lassign [svu_group_slack $group] setup_after hold_after
      lassign [svu_gate_slack $gate] gate_setup_after gate_hold_after
      set after [svu_core_arrival $pin]
      if {$setup_after < min($setup_before, $min_setup_ps) || $hold_after < min($hold_before, $output_floor_ps) ||
          $gate_setup_after < min($gate_setup_before, $min_setup_ps) ||
          $gate_hold_after < min($gate_hold_before, $output_floor_ps) || $after >= $arrival} {
        svu_take_back $swapped
        set verdict "taken back"
      } else {
        incr kept [llength $swapped]
        set verdict "kept"
      }
      puts [format "eco: skew: %s, %d cells one flavour faster (%s), %s; arrival %.1f to %.1f ps, %d flops' setup %.1f to %.1f ps and output hold %.1f to %.1f ps" \
        $gate [llength $swapped] [lindex $swapped 0 0] $verdict $arrival $after [llength $group] $setup_before $setup_after \
        $hold_before $hold_after]
    }
  }
  set sinks [svu_core_sinks]
  puts [format "eco: skew: earliest %.1f ps at %s, latest %.1f ps at %s, %.1f ps" [lindex $sinks 0 0] [lindex $sinks 0 1] \
    [lindex $sinks end 0] [lindex $sinks end 1] [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]]
  return $kept
}

# a third step for capture paths still under output_floor_ps: the shared clock buffer that feeds the capturing
# gate's branch, one flavour faster, kept under the same floors over every flop and gate below it, and only where no
# flop below it comes earlier at SS than the top's earliest sink, which sets the skew (top run 9:
# u_chan2/ret_data[43] into u_reasm's channel 2 arrival_data[43], -1.6 ps at FF in the flat session, with the
# branch from its gate down at the fastest flavour and the leaf above it, clkbuf_leaf_116_core_clk_root, at
# 51 ps at FF)
proc svu_tree_below {cell {through_gates 1}} {
  set flops {}
  set gates {}
  set waiting [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  while {[llength $waiting]} {
    set pin [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach load [svu_loads_of $pin] {
      set name [get_full_name [$load instance]]
      set base [lindex [svu_flavour $name] 0]
      if {[svu_flavour_register $name]} {
        lappend flops $name
      } elseif {[regexp {^(BUF|INV)} $base] || ($through_gates && [regexp {^ICG} $base])} {
        if {[regexp {^ICG} $base]} {
          lappend gates $name
        }
        lappend waiting {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
      }
    }
  }
  return [list [lsort -unique $flops] [lsort -unique $gates]]
}

proc svu_flavour_above_gate {margin_ps min_setup_ps output_floor_ps {links 0}} {
  set records [svu_capture_records $margin_ps $links]
  set earliest [lindex [svu_core_sinks] 0 0]
  set tried {}
  set kept 0
  foreach record $records {
    lassign $record capture end_pin drivers
    if {![svu_flavour_register $capture]} {
      continue
    }
    set end_before [get_property [get_pins $end_pin] slack_min]
    if {$end_before eq "" || $end_before eq "INF" || $end_before >= $output_floor_ps} {
      continue
    }
    lassign [svu_branch [get_pins -of_objects [get_cells $capture] -filter "lib_pin_name == CLK"]] gate chain
    if {$gate eq ""} {
      continue
    }
    set top [expr {[llength $chain] ? [lindex $chain end] : $gate}]
    set input [get_pins -of_objects [get_cells $top] -filter "direction == input && lib_pin_name != ENA && lib_pin_name != SE"]
    set driver [svu_driver_of $input]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_full_name [$driver instance]]
    if {[dict exists $tried $cell] || ![regexp {^BUF} [lindex [svu_flavour $cell] 0]]} {
      continue
    }
    dict set tried $cell 1
    set master [svu_flavour_step $cell 1]
    if {$master eq ""} {
      continue
    }
    lassign [svu_tree_below $cell] flops gates
    lassign [svu_group_slack $flops] setup_before hold_before
    set gate_before [lmap name $gates {svu_gate_slack $name}]
    set old [get_property [get_cells $cell] ref_name]
    svu_swap $cell $master
    sta::find_timing_cmd 1
    lassign [svu_group_slack $flops] setup_after hold_after
    set end_after [get_property [get_pins $end_pin] slack_min]
    set ok [expr {$setup_after >= min($setup_before, $min_setup_ps) && $hold_after >= min($hold_before, $output_floor_ps) &&
      $end_after > $end_before}]
    set low 1e9
    foreach flop $flops {
      set arrival [svu_core_arrival [get_full_name [get_pins -of_objects [get_cells $flop] -filter "lib_pin_name == CLK"]]]
      if {$arrival ne "" && $arrival < $low} {
        set low $arrival
      }
    }
    if {$low < $earliest} {
      set ok 0
    }
    foreach name $gates before $gate_before {
      lassign $before gate_setup_before gate_hold_before
      lassign [svu_gate_slack $name] gate_setup_after gate_hold_after
      if {$gate_setup_after < min($gate_setup_before, $min_setup_ps) || $gate_hold_after < min($gate_hold_before, $output_floor_ps)} {
        set ok 0
      }
    }
    if {$ok} {
      incr kept
      set verdict "kept"
    } else {
      svu_take_back [list [list $cell $old]]
      set verdict "taken back"
    }
    puts [format "eco: above the gate, %s (%s to %s, %d flops, %d gates): %s; %s hold %.1f to %.1f ps, the flops' setup %.1f to %.1f ps and output hold %.1f to %.1f ps, earliest at SS %.1f ps" \
      $cell $old $master [llength $flops] [llength $gates] $verdict $end_pin $end_before $end_after $setup_before $setup_after \
      $hold_before $hold_after $low]
  }
  return $kept
}
