set tolerance $::env(SVU_TREE_TOLERANCE)
set block [ord::get_db_block]

proc microns {inst} {
  return [lmap dbu [$inst getLocation] {ord::dbu_to_microns $dbu}]
}

# clock muxes, each the one load of its port
set muxes {}
foreach {clock target} $::env(SVU_TREE_TARGETS) {
  set loads {}
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "clock delay: $clock drives [llength $loads] pins, not its mux alone"
  }
  dict set muxes $clock [[lindex $loads 0] getInst]
}

# gated and free branches
# the tree builder balances a clock gate's branch against the free registers only coarsely, so each leaf net whose
# registers' mean arrival lies more than the branch tolerance before the latest leaf's gets a buffer on those
# registers, a round at a time. the latest leaf is fixed at the start: a buffered leaf can pass it, and chasing that
# never ends
proc leaves {clock} {
  set found {}
  dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend found [$net getName] [list [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]]
  }
  return $found
}

proc means {leaves} {
  return [dict map {net pairs} $leaves {
    expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 1}]] / [llength $pairs]}
  }]
}

foreach {clock target} $::env(SVU_TREE_TARGETS) {
  set latest [tcl::mathfunc::max {*}[dict values [means [leaves $clock]]]]
  set count 0
  for {set round 0} {$round < 8} {incr round} {
    set leaves [leaves $clock]
    set early [dict filter [means $leaves] script {net arrival} {
      expr {$latest - $arrival > $::env(SVU_TREE_BRANCH_TOLERANCE)}
    }]
    if {![dict size $early]} {
      break
    }
    foreach net [dict keys $early] {
      foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isOutputSignal]} {
          set location [microns [$iterm getInst]]
        }
      }
      insert_buffer -load_pins [get_pins [lmap pair [dict get $leaves $net] {lindex $pair 0}]] \
        -buffer_cell $::env(SVU_TREE_DELAY_CELL) -location $location \
        -buffer_name ${clock}_branch_delay -net_name ${clock}_branch_delay_net
      incr count
    }
    estimate_parasitics -placement
  }
  set arrivals [dict values [means [leaves $clock]]]
  puts [format "clock delay: %s branches %d buffers, %d leaves from %.1f to %.1f ps at slow" $clock $count \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# insertion
# the stock trees arrive earlier than the PHY window and the top's balance ask, so buffers go ahead of each tree,
# one at a time, until the registers' mean arrival at the slow corner lies within the tolerance of the target. a
# lane's buffers go between its port and its mux, on the functional input alone, so that scan_clk doesn't pass them:
# in shift mode the lane registers then take scan_clk about as early as the core's
foreach {clock target} $::env(SVU_TREE_TARGETS) {
  set mux [dict get $muxes $clock]
  if {$clock in $::env(SVU_TREE_INPUT_DELAY)} {
    set net [[[$block findBTerm $clock] getNet] getName]
  } else {
    foreach iterm [$mux getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [[$iterm getNet] getName]
      }
    }
  }

  set before [mean_clock_arrival $clock slow]
  set arrival $before
  set count 0
  while {$target - $arrival > $tolerance} {
    incr count
    # a net named like an instance makes the SPEF reader take the net's nodes for the instance's pins
    insert_buffer -net $net -buffer_cell $::env(SVU_TREE_DELAY_CELL) -location [microns $mux] \
      -buffer_name ${clock}_delay -net_name ${clock}_delay_net
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_clock_arrival $clock slow]
    if {$arrival <= $previous} {
      error "clock delay: a buffer ahead of $clock's tree made it no later"
    }
  }
  puts [format "clock delay: %s %d buffers on %s, %.1f to %.1f ps at slow, %.1f ps at fast" $clock $count $net \
    $before $arrival [mean_clock_arrival $clock fast]]
}

# scan_clk balance
# in shift mode scan_clk reaches each domain through its mux: the core's delay buffers stand after its mux, and the
# scan_clk net reaches the muxes over different lengths. every chain hop and Gray pointer from an earlier domain into
# a later one would then need hold delay, the pointers' out of their 150 ps bound, so buffers on the scan input of
# each earlier mux bring the mean arrival of scan_clk at its registers to that of the latest
proc scan_input {mux} {
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
      set inputs {}
      foreach net $nets {
        if {"scan_clk" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
          return $iterm
        }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            foreach input [[$driver getInst] getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
              }
            }
          }
        }
      }
      set nets $inputs
    }
  }
  error "clock delay: scan_clk reaches no input of [$mux getName]"
}

proc scan_arrival {pins} {
  set scan [lindex [::clock_arrival::measure scan_clk] 1]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [dict get $scan $pin slow]}]
  }
  return [expr {[sta::time_sta_ui [expr {$total / [llength $pins]}]]}]
}

# the read pointers cross from registers on the core's wide tree into each lane's synchronizer on the lane's narrow
# one, and their 150 ps bound leaves no setup for a hold buffer: at equal means they kept -2.4 to +5.9 ps of shift
# hold at FF, and the lanes' pointers into the core 17 to 29 ps (partition run 17's first build). a domain with a
# lead in SVU_SCAN_LEAD is brought to that many ps ahead of the latest instead
set leads {}
if {[info exists ::env(SVU_SCAN_LEAD)]} {
  set leads $::env(SVU_SCAN_LEAD)
}
set domains {}
set lead {}
foreach {clock target} $::env(SVU_TREE_TARGETS) {
  dict set domains $clock [dict keys [lindex [::clock_arrival::measure $clock] 1]]
  dict set lead $clock [expr {[dict exists $leads $clock] ? [dict get $leads $clock] : 0}]
}
set latest [tcl::mathfunc::max {*}[lmap {clock pins} $domains {expr {[scan_arrival $pins] + [dict get $lead $clock]}}]]

dict for {clock pins} $domains {
  set pin [scan_input [dict get $muxes $clock]]
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set before [scan_arrival $pins]
  set arrival $before
  set count 0
  while {$latest - [dict get $lead $clock] - $arrival > $tolerance} {
    incr count
    insert_buffer -load_pins [get_pins $name] -buffer_cell $::env(SVU_TREE_DELAY_CELL) \
      -location [microns [$pin getInst]] -buffer_name ${clock}_scan_delay -net_name ${clock}_scan_delay_net
    estimate_parasitics -placement
    set previous $arrival
    set arrival [scan_arrival $pins]
    if {$arrival <= $previous} {
      error "clock delay: a buffer ahead of $name made scan_clk no later"
    }
  }
  puts [format "clock delay: scan_clk at the %s registers %d buffers, %.1f to %.1f ps at slow, latest %.1f, lead %.1f" \
    $clock $count $before $arrival $latest [dict get $lead $clock]]
}
