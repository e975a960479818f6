# clock leaves that the tree builder left spread too far for their driver
# small gated groups get one leaf net across their whole placement (top run 7: u_request.u_planner's chunk_clk leaf
# over 134 um, 107 ps of clock-pin slew at TT against 60 ps), so such a net's flops are split into clusters, each
# behind a buffer at its centre. a level more on a few leaves costs less skew than the slow edge costs hold
source [file join [file dirname [info script]] .. cts_wires.tcl]
estimate_parasitics -placement

set leaf_nets {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
  set net [get_nets -of_objects $pin]
  set slew [get_property $pin slew_max]
  if {![dict exists $leaf_nets $net] || $slew > [dict get $leaf_nets $net]} {
    dict set leaf_nets $net $slew
  }
}

set block [ord::get_db_block]
set split 0
dict for {sta_net slew} $leaf_nets {
  if {$slew <= $::env(SVU_LEAF_SLEW)} {
    continue
  }
  set net [sta::sta_to_db_net $sta_net]
  set name [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

  # runs along the longer side, each no longer than the tree's cluster diameter
  set axis [expr {$width > $height ? 1 : 2}]
  set span [ord::dbu_to_microns [expr {max($width, $height)}]]
  set groups [expr {max(2, int(ceil($span / $::env(SVU_LEAF_SPAN))))}]
  set loads [lsort -integer -index $axis $loads]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    insert_buffer -load_pins [lmap load $group {sta::get_port_pin_error pin [lindex $load 0]}] \
      -buffer_cell $::env(SVU_LEAF_CELL) -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_leaf -net_name clock_leaf_net
  }
  puts [format "clock leaves: %s, %d pins over %.1f um, %.1f ps, in %d clusters" $name [llength $loads] $span \
    $slew $groups]
  incr split
}

estimate_parasitics -placement
set worst 0
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "clock leaves: %d nets split, worst clock-pin slew %.1f ps at the slow corner" $split $worst]
