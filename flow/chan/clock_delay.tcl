# the stock trees arrive earlier than the PHY window and the top's balance ask, so buffers go ahead of each
# tree's root, one at a time, until the registers' mean arrival at the slow corner lies within the tolerance
# of the target
set tolerance $::env(SVU_TREE_TOLERANCE)

proc clock_mux {clock} {
  return [[lindex [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] 0] getInst]
}

foreach {clock target} $::env(SVU_TREE_TARGETS) {
  # the root net, driven by the clock's mux
  set mux [clock_mux $clock]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [[$iterm getNet] getName]
    }
  }
  set location [lmap dbu [$mux getLocation] {ord::dbu_to_microns $dbu}]

  set before [mean_clock_arrival $clock slow]
  set arrival $before
  set count 0
  while {$target - $arrival > $tolerance} {
    incr count
    # a net named like an instance makes the SPEF reader take the net's nodes for the instance's pins
    insert_buffer -net $root -buffer_cell $::env(SVU_TREE_DELAY_CELL) -location $location \
      -buffer_name ${clock}_delay -net_name ${clock}_delay_net
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_clock_arrival $clock slow]
    if {$arrival <= $previous} {
      error "clock delay: a buffer ahead of $clock's root made it no later"
    }
  }
  puts [format "clock delay: %s %d buffers, %.1f to %.1f ps at slow, %.1f ps at fast" $clock $count \
    $before $arrival [mean_clock_arrival $clock fast]]
}

# in shift mode scan_clk reaches the lane muxes later than the core mux, and the lane trees are longer, so
# every hop of a chain from a core register to a lane register would need a hold delay, and the read
# pointers' paths into their synchronizers can't take one within their 150 ps bound. buffers on the scan
# input of each earlier mux bring the mean arrival of scan_clk at its registers to that of the latest.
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

set domains {}
foreach {clock target} $::env(SVU_TREE_TARGETS) {
  dict set domains $clock [dict keys [lindex [::clock_arrival::measure $clock] 1]]
}
set latest [tcl::mathfunc::max {*}[lmap {clock pins} $domains {scan_arrival $pins}]]

dict for {clock pins} $domains {
  set pin [scan_input [clock_mux $clock]]
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set location [lmap dbu [[$pin getInst] getLocation] {ord::dbu_to_microns $dbu}]
  set before [scan_arrival $pins]
  set arrival $before
  set count 0
  while {$latest - $arrival > $tolerance} {
    incr count
    insert_buffer -load_pins [get_pins $name] -buffer_cell $::env(SVU_TREE_DELAY_CELL) -location $location \
      -buffer_name ${clock}_scan_delay -net_name ${clock}_scan_delay_net
    estimate_parasitics -placement
    set previous $arrival
    set arrival [scan_arrival $pins]
    if {$arrival <= $previous} {
      error "clock delay: a buffer ahead of $name made scan_clk no later"
    }
  }
  puts [format "clock delay: scan_clk at the %s registers %d buffers, %.1f to %.1f ps at slow, latest %.1f" $clock \
    $count $before $arrival $latest]
}
