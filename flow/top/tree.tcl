set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: [$net getName] has no driver"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc microns {inst} {
  return [lmap dbu [$inst getLocation] {ord::dbu_to_microns $dbu}]
}

# mean latency at the slow corner of the partitions' flops, from their pins and the views' pin-to-flop latency
proc partition_mean {} {
  # arrivals are searched on demand
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  lassign [svu_view_latency slow] early late
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SVU_PARTITION)} {
      set vertex [lindex [[sta::get_port_pin_error pin [$inst getName]/core_clk] vertices] 0]
      set key {core_clk slow rise}
      set arrival [expr {([dict get [::clock_arrival::edges $vertex rise min] $key] + [dict get [::clock_arrival::edges $vertex rise max] $key]) / 2}]
      set sum [expr {$sum + [sta::time_sta_ui $arrival] + ($early + $late) / 2}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# leaves of a tree: the nets below the root, through the tree's buffers, that clock flops
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        # the tree's dummy loads drive nothing
        set output [output_net [$iterm getInst]]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        lappend leaves $net
      }
    }
  }
  return [lsort -unique $leaves]
}

source [file join [file dirname [info script]] clock_figures.tcl]

# SRAMs on the register tree, each clock pin on the leaf whose driver stands nearest and that clocks no other SRAM;
# in top run 2 two line-buffer banks on one leaf gave its flops 103 ps of clock slew at the typical corner
set hung 0
foreach entry $::svu_sram_clocks {
  lassign $entry inst pin root
  if {![info exists leaves($root)]} {
    set leaves($root) [tree_leaves [$block findNet $root]]
  }
  set box [[$inst findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  set nearest_distance inf
  foreach net $leaves($root) {
    if {[info exists sram_on([$net getName])] && $sram_on([$net getName]) ne [$inst getName]} {
      continue
    }
    lassign [[driver_of $net] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf of $root for [$inst getName]/$pin"
  }
  [$inst findITerm $pin] connect $nearest
  set sram_on([$nearest getName]) [$inst getName]
  puts [format "cts: %s/%s on %s, %.1f um from its driver" [$inst getName] $pin [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
  incr hung
}
if {$hung == 0} {
  error "cts: no SRAM clock pin was held off the tree"
}
estimate_parasitics -placement

proc loads_of {net} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $loads
}

proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::edges $vertex rise max] {core_clk slow rise}]]
}

# root buffer
# the builder puts the register tree's root at the flops' centre, 130 um north of the root mux, on the mux's own
# output: a strong buffer beside the mux drives that trunk and the partitions' tree, and the mux a short wire
set mux [driver_of [$block findNet core_clk_root]]
insert_buffer -net core_clk_root -buffer_cell $::env(SVU_TRUNK_CELL) -location [microns $mux] \
  -buffer_name core_clk_root_buffer -net_name core_clk_root_buffered

# register tree against the partitions' flops
# the builder delays the register tree for the partitions' internal latency with a chain of buffers that the faster
# root leaves too long: the chain goes, and buffers after the register tree's root bring the flops' mean back to
# the partitions'
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_*_core_clk [$inst getName]]} {
    continue
  }
  set input [[[$inst findITerm A] getNet] getName]
  set output [[output_net $inst] getName]
  foreach load [loads_of $output] {
    disconnect_pin $output $load
    connect_pin $input $load
  }
  delete_instance [$inst getName]
  delete_net $output
  incr removed
}
estimate_parasitics -placement

set register_root [$block findInst clkbuf_regs_0_core_clk]
if {$register_root eq "NULL"} {
  error "cts: the register tree has no root buffer clkbuf_regs_0_core_clk"
}
set register_net [[output_net $register_root] getName]
set location [microns $register_root]
set target [partition_mean]
set before [mean_clock_arrival core_clk slow]
set probe [lindex [loads_of $register_net] 0]
set count 0
set needed [expr {int(floor(($target - $before) / 15.0 + 0.5))}]
while {$count < $needed} {
  incr count
  set probe_before [slow_arrival $probe]
  insert_buffer -net $register_net -buffer_cell $::env(SVU_TRUNK_CELL) -location $location \
    -buffer_name core_clk_balance_$count -net_name core_clk_balance
  if {$count == 1} {
    estimate_parasitics -placement
    set step [expr {[slow_arrival $probe] - $probe_before}]
    if {$step < 1.0} {
      error "cts: a balance buffer moved the register tree by $step ps"
    }
    set needed [expr {max(1, int(floor(($target - $before) / $step + 0.5)))}]
  }
}
estimate_parasitics -placement
puts [format "cts: core_clk %d of the builder's delay buffers out and %d in, flops %.1f to %.1f ps at slow against the partitions' %.1f" \
  $removed $count $before [mean_clock_arrival core_clk slow] $target]

# register file's tree
# it is far shorter than the core's, and in shift mode both carry scan_clk, so the chain links from one to the other
# would need hundreds of ps of hold buffers: buffers ahead of its root bring its mean arrival to the core's at the
# slow corner (the two clocks are asynchronous in functional mode)
set location [microns [driver_of [$block findNet apb_clk_root]]]
set target [mean_clock_arrival core_clk slow]
set before [mean_clock_arrival apb_clk slow]
set count 0
set needed 1
while {$count < $needed} {
  incr count
  insert_buffer -net apb_clk_root -buffer_cell $::env(SVU_DELAY_CELL) -location $location \
    -buffer_name apb_clock_delay_$count -net_name apb_clock_delay
  if {$count == 1} {
    estimate_parasitics -placement
    set step [expr {[mean_clock_arrival apb_clk slow] - $before}]
    set needed [expr {max(1, int(floor(($target - $before) / $step + 0.5)))}]
  }
}
estimate_parasitics -placement
puts [format "cts: apb_clk %d buffers of %.1f ps, %.1f to %.1f ps at slow against core_clk's %.1f" $count $step \
  $before [mean_clock_arrival apb_clk slow] $target]

svu_clock_figures
