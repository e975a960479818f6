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

# flops below a net, through the tree's buffers: each flop's clock pin and the leaf net that clocks it
proc flops_below {root} {
  set flops {}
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
        lappend flops [list $net [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $flops
}

proc tree_leaves {root} {
  return [lsort -unique [lmap flop [flops_below $root] {lindex $flop 0}]]
}

source [file join [file dirname [info script]] clock_figures.tcl]

proc pin {name} {
  return [sta::get_port_pin_error pin $name]
}

proc pin_location {name} {
  set box [[[ord::get_db_block] findITerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $loads
}


# arrival at the slow corner, midway between early and late, or empty where the clock does not reach
proc slow_arrival {pin {clock core_clk}} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set key [list $clock slow rise]
  set early [::clock_arrival::edges $vertex rise min]
  if {![dict exists $early $key]} {
    return ""
  }
  set late [dict get [::clock_arrival::edges $vertex rise max] $key]
  return [expr {([sta::time_sta_ui [dict get $early $key]] + [sta::time_sta_ui $late]) / 2}]
}

proc mean_arrival {pins {clock core_clk}} {
  # arrivals are searched on demand
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [slow_arrival $pin $clock]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: $clock reaches none of [lindex $pins 0] and the rest"
  }
  return [expr {$sum / $count}]
}

# a partition's flops: its pin's arrival and the mean pin-to-flop latency of its view
proc partition_mean {pin} {
  lassign [svu_view_latency slow] early late
  return [expr {[mean_arrival [list $pin]] + ($early + $late) / 2}]
}

proc gated_flops {gate} {
  return [lmap flop [flops_below [[$gate findITerm GCLK] getNet]] {lindex $flop 1}]
}

# a chain of buffers ahead of one input pin, placed at the given location
proc delay_pin {name count cell location prefix} {
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [pin $name] -buffer_cell $cell -location $location \
      -buffer_name ${prefix}_delay -net_name ${prefix}_delay_net
  }
}

# root buffer
# the builder puts the register tree's root at the flops' centre, 130 um north of the root mux, on the mux's own
# output: a strong buffer beside the mux drives that trunk, the gates' tree and the partitions, and the mux a
# short wire
set mux [driver_of [$block findNet core_clk_root]]
set mux_location [microns $mux]
insert_buffer -net core_clk_root -buffer_cell $::env(SVU_TRUNK_CELL) -location $mux_location \
  -buffer_name core_clk_root_buffer -net_name core_clk_root_buffered
set root_net [[output_net [driver_of [$block findNet core_clk_root]]] getName]

# the builder delays the register tree for the gates' insertion with a chain of buffers, set from its own
# estimate of the gated subtrees: the chain goes, and the register tree is brought to the gated flops below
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

# partitions
# their pins sit on the partitions' north edges, along a 200 um row. One buffer beside the root mux driving all
# four put them at 345 ps with 335 ps of slew, and the root buffer's own net runs 130 um north to the register
# tree, so a buffer of their own on the mux's output feeds, through a repeater halfway, a strong buffer between
# each pair's two pins. No wire of it is then longer than 30 um, where the estimate and the route agree. The
# partitions' flops then set the target too, if they are later than the gates'.
set partition_pins [lmap entry $::svu_partition_clocks {
  lassign $entry inst name
  [$inst findITerm $name] connect [output_net $mux]
  string cat [$inst getName] / $name
}]
if {[llength $partition_pins] != 4} {
  error "cts: [llength $partition_pins] partition clock pins were held off the tree, not 4"
}
estimate_parasitics -placement
set partition_pins [lsort -command {apply {{a b} {expr {[lindex [pin_location $a] 0] - [lindex [pin_location $b] 0]}}}} \
  $partition_pins]
# a strong buffer between each pair's two pins, west pair first
proc split_pairs {pins prefix} {
  set splits {}
  foreach pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
    lassign [pin_location [lindex $pair 0]] west_x west_y
    lassign [pin_location [lindex $pair 1]] east_x east_y
    set location [list [ord::dbu_to_microns [expr {($west_x + $east_x) / 2}]] \
      [ord::dbu_to_microns [expr {max($west_y, $east_y)}]]]
    insert_buffer -load_pins [lmap name $pair {pin $name}] -buffer_cell $::env(SVU_TRUNK_CELL) -location $location \
      -buffer_name ${prefix}_split -net_name ${prefix}_split_net
    lappend splits [list [driver_of [[[ord::get_db_block] findITerm [lindex $pair 0]] getNet]] $location $pair]
  }
  return $splits
}
set splits [split_pairs $partition_pins partition]
set repeaters {}
foreach entry $splits {
  lassign $entry split location
  set halfway [lmap mux_value $mux_location value $location {expr {($mux_value + $value) / 2}}]
  insert_buffer -load_pins [pin [$split getName]/A] -buffer_cell $::env(SVU_TRUNK_CELL) -location $halfway \
    -buffer_name partition_repeater -net_name partition_repeater_net
  lappend repeaters [driver_of [[$split findITerm A] getNet]]
}
insert_buffer -load_pins [lmap repeater $repeaters {pin [$repeater getName]/A}] -buffer_cell $::env(SVU_TRUNK_CELL) \
  -location $mux_location -buffer_name partition_root -net_name partition_root_net
estimate_parasitics -placement
set partition_before [lmap name $partition_pins {partition_mean $name}]

# gated branches
# every gate sits on the builder's macro tree at 350 to 390 ps, and its own subtree adds 66 to 145 ps, so the
# gated flops' means spread over 100 ps (top run 5's probe). The deepest subtrees set the target, less an
# allowance, and a chain of small buffers ahead of each other gate brings its flops to it.
sta::worst_slack_cmd max
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pins [gated_flops $inst]
  if {[llength $pins] && [slow_arrival [$inst getName]/CLK] ne ""} {
    dict set gates [$inst getName] [list $inst $pins]
  }
}
if {[dict size $gates] == 0} {
  error "cts: no clock gate on core_clk"
}

proc gate_means {gates} {
  set means {}
  dict for {name entry} $gates {
    dict set means $name [mean_arrival [lindex $entry 1]]
  }
  return $means
}

set means [gate_means $gates]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set target [expr {max($latest - $::env(SVU_GATE_ALLOWANCE), [tcl::mathfunc::max {*}$partition_before])}]
set earliest_gate [lindex [lsort -real -stride 2 -index 1 $means] 0]
set earliest [dict get $means $earliest_gate]
puts [format "cts: %d gates on core_clk, gated flops' means %.1f to %.1f ps at slow, target %.1f" \
  [dict size $gates] $earliest $latest $target]

# one buffer's delay, from the earliest gate
set gate [lindex [dict get $gates $earliest_gate] 0]
delay_pin $earliest_gate/CLK 1 $::env(SVU_DELAY_CELL) [microns $gate] gate
estimate_parasitics -placement
set step [expr {[mean_arrival [lindex [dict get $gates $earliest_gate] 1]] - $earliest}]
if {$step < 5.0} {
  error "cts: a delay buffer moved a gated branch by $step ps"
}
puts [format "cts: a delay buffer ahead of a gate adds %.1f ps" $step]
dict set means $earliest_gate [expr {$earliest + $step}]

# two rounds, since each chain changes its neighbours' loads a little
set inserted 1
foreach round {1 2} {
  dict for {name mean} $means {
    set count [expr {int(floor(($target - $mean) / $step + 0.5))}]
    if {$count > 0} {
      delay_pin $name/CLK $count $::env(SVU_DELAY_CELL) [microns [lindex [dict get $gates $name] 0]] gate
      incr inserted $count
    }
  }
  estimate_parasitics -placement
  set means [gate_means $gates]
  set values [dict values $means]
  puts [format "cts: round %d, %d delay buffers ahead of gates, gated flops' means %.1f to %.1f ps" $round $inserted \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# register tree
# the flops without a gate hang on the builder's register tree, far shorter than the gated branches: buffers
# after its root bring their mean to the target
set gated {}
dict for {name entry} $gates {
  foreach pin [lindex $entry 1] {
    dict set gated $pin 1
  }
}
sta::worst_slack_cmd max
set free_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  set name [$inst getName]/CLK
  if {![dict exists $gated $name] && [slow_arrival $name] ne ""} {
    lappend free_flops $name
  }
}

set register_root [$block findInst clkbuf_regs_0_core_clk]
if {$register_root eq "NULL"} {
  error "cts: the register tree has no root buffer clkbuf_regs_0_core_clk"
}
set register_net [[output_net $register_root] getName]
set location [microns $register_root]
set before [mean_arrival $free_flops]
set count 0
set needed [expr {int(floor(($target - $before) / 15.0 + 0.5))}]
while {$count < $needed} {
  incr count
  set previous [mean_arrival $free_flops]
  insert_buffer -net $register_net -buffer_cell $::env(SVU_TRUNK_CELL) -location $location \
    -buffer_name core_clk_balance_$count -net_name core_clk_balance
  if {$count == 1} {
    estimate_parasitics -placement
    set register_step [expr {[mean_arrival $free_flops] - $previous}]
    if {$register_step < 1.0} {
      error "cts: a balance buffer moved the register tree by $register_step ps"
    }
    set needed [expr {max(1, int(floor(($target - $before) / $register_step + 0.5)))}]
  }
}
estimate_parasitics -placement
puts [format "cts: core_clk %d of the builder's delay buffers out and %d in, %d flops without a gate %.1f to %.1f ps at slow" \
  $removed $count [llength $free_flops] $before [mean_arrival $free_flops]]

# SRAMs
# each SRAM clock pin gets a strong buffer beside it, fed by a trunk of its own from the register tree's root, one
# for each half of the row, and a chain ahead of that buffer brings it to the target. Hung on the tree's branch nets
# in top run 6, their buffers came last among the sinks and loaded one branch so that two of its flops reached
# 188.8 ps of clock-pin slew at TT
set sram_pins [lsort -command {apply {{a b} {expr {[lindex [pin_location $a] 0] - [lindex [pin_location $b] 0]}}}} \
  [lmap entry $::svu_sram_clocks {
    lassign $entry inst name
    [$inst findITerm $name] connect [$block findNet $register_net]
    string cat [$inst getName] / $name
  }]]
if {[llength $sram_pins] == 0} {
  error "cts: no SRAM clock pin was held off the tree"
}
estimate_parasitics -placement
set half [expr {[llength $sram_pins] / 2}]
foreach pins [list [lrange $sram_pins 0 [expr {$half - 1}]] [lrange $sram_pins $half end]] {
  set xs [lmap name $pins {lindex [pin_location $name] 0}]
  set ys [lmap name $pins {lindex [pin_location $name] 1}]
  set centre [list [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]] \
    [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]]]
  insert_buffer -load_pins [lmap name $pins {pin $name}] -buffer_cell $::env(SVU_TRUNK_CELL) -location $centre \
    -buffer_name sram_trunk -net_name sram_trunk_net
  set head [driver_of [[$block findITerm [lindex $pins 0]] getNet]]
  # repeaters no more than 40 um apart back to the root
  set root [microns $register_root]
  set distance [expr {abs([lindex $centre 0] - [lindex $root 0]) + abs([lindex $centre 1] - [lindex $root 1])}]
  set repeaters [expr {int(ceil($distance / 40.0)) - 1}]
  for {set index $repeaters} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set point [lmap start $root value $centre {expr {$start + ($value - $start) * $fraction}}]
    insert_buffer -load_pins [pin [$head getName]/A] -buffer_cell $::env(SVU_TRUNK_CELL) -location $point \
      -buffer_name sram_repeater -net_name sram_repeater_net
    set head [driver_of [[$head findITerm A] getNet]]
  }
  puts [format "cts: SRAM trunk of %d pins from %s, %.1f um with %d repeaters" [llength $pins] $register_net $distance \
    $repeaters]
}
set sram_buffers {}
foreach name $sram_pins {
  lassign [pin_location $name] x y
  set point [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  insert_buffer -load_pins [pin $name] -buffer_cell $::env(SVU_TRUNK_CELL) -location $point -buffer_name sram_clock \
    -net_name sram_clock_net
  lappend sram_buffers [list $name [driver_of [[$block findITerm $name] getNet]] $point]
}
estimate_parasitics -placement

# SRAMs' trims
foreach entry $sram_buffers {
  lassign $entry name buffer location
  set count [expr {int(floor(($target - [mean_arrival [list $name]]) / $step + 0.5))}]
  if {$count > 0} {
    delay_pin [$buffer getName]/A $count $::env(SVU_DELAY_CELL) $location sram
  }
}
estimate_parasitics -placement
set sram_times [lmap entry $sram_buffers {mean_arrival [list [lindex $entry 0]]}]
puts [format "cts: SRAM clock pins %.1f to %.1f ps at slow" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]

# partitions' chains
# a chain of small buffers ahead of each pair's buffer brings the pair's mean to the target, and one ahead of a
# pin trims a partition that still stands a buffer's delay early
proc pair_mean {pair} {
  return [expr {([partition_mean [lindex $pair 0]] + [partition_mean [lindex $pair 1]]) / 2}]
}
# two rounds at the gates' buffer delay; a measured first buffer would stand on a pair that needs none
foreach round {1 2} {
  foreach entry $splits {
    lassign $entry split location pair
    set count [expr {int(floor(($target - [pair_mean $pair]) / $step + 0.5))}]
    if {$count > 0} {
      delay_pin [$split getName]/A $count $::env(SVU_DELAY_CELL) $location partition
    }
  }
  estimate_parasitics -placement
}
foreach name $partition_pins {
  set count [expr {int(floor(($target - [partition_mean $name]) / $step + 0.5))}]
  if {$count > 0} {
    lassign [pin_location $name] x y
    delay_pin $name $count $::env(SVU_DELAY_CELL) [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] partition
  }
}
estimate_parasitics -placement
foreach name $partition_pins mean $partition_before {
  puts [format "cts: %s flops %.1f ps at slow from its pair's buffer, %.1f after the chains" $name $mean [partition_mean $name]]
}

# partitions' scan clocks
# in shift each partition clocks its flops from its scan_clk pin, through an input buffer and the scan side of its
# root mux, which take longer than its core_clk pin's path into the same mux (SVU_PARTITION_SCAN_LEAD at slow).
# The pins get a copy of the core_clk pins' feed, and chains bring each pair to the arrival of scan_clk at its
# core_clk pins through the root mux, less that lead, so that the partitions' flops shift with the top's
set scan_pins [lmap name $partition_pins {string cat [file dirname $name] /scan_clk}]
set scan_splits [split_pairs $scan_pins partition_scan]
foreach entry $scan_splits {
  lassign $entry split point
  set halfway [lmap mux_value $mux_location value $point {expr {($mux_value + $value) / 2}}]
  insert_buffer -load_pins [pin [$split getName]/A] -buffer_cell $::env(SVU_TRUNK_CELL) -location $halfway \
    -buffer_name partition_scan_repeater -net_name partition_scan_repeater_net
}
estimate_parasitics -placement
proc scan_target {pair} {
  set core_pins [lmap name $pair {string cat [file dirname $name] /core_clk}]
  return [expr {[mean_arrival $core_pins scan_clk] - $::env(SVU_PARTITION_SCAN_LEAD)}]
}
set scan_before [lmap name $scan_pins {mean_arrival [list $name] scan_clk}]
foreach round {1 2} {
  foreach entry $scan_splits {
    lassign $entry split point pair
    set count [expr {int(floor(([scan_target $pair] - [mean_arrival $pair scan_clk]) / $step + 0.5))}]
    if {$count > 0} {
      delay_pin [$split getName]/A $count $::env(SVU_DELAY_CELL) $point partition_scan
    }
  }
  estimate_parasitics -placement
}
foreach name $scan_pins before $scan_before {
  set core_pin [string cat [file dirname $name] /core_clk]
  set target [expr {[mean_arrival [list $core_pin] scan_clk] - $::env(SVU_PARTITION_SCAN_LEAD)}]
  set count [expr {int(floor(($target - [mean_arrival [list $name] scan_clk]) / $step + 0.5))}]
  if {$count > 0} {
    lassign [pin_location $name] x y
    delay_pin $name $count $::env(SVU_DELAY_CELL) [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] partition_scan
  }
}
estimate_parasitics -placement
foreach name $scan_pins before $scan_before {
  set core_pin [string cat [file dirname $name] /core_clk]
  puts [format "cts: %s scan_clk %.1f ps at slow from the port, %.1f after its feed, against %.1f at %s less %.1f" \
    $name $before [mean_arrival [list $name] scan_clk] [mean_arrival [list $core_pin] scan_clk] $core_pin \
    $::env(SVU_PARTITION_SCAN_LEAD)]
}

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
