# arrival at a partition's clock pin, taken at the port or cell of the top that drives it in a flat design
proc pin_arrival {copy port} {
  if {$copy eq ""} {
    set pin [sta::get_port_pin_error pin [get_ports $port]]
    return [list [get_property $pin arrival_max_rise] [get_property $pin clocks]]
  }
  set pin {}
  foreach connected [connected_pins [get_pins $copy/$port]] {
    if {[$connected is_driver] && ([$connected is_leaf] || [$connected is_top_level_port])} {
      lappend pin $connected
    }
  }
  if {[llength $pin] != 1} {
    error "no single driver of $copy/$port"
  }
  return [list [get_property $pin arrival_max_rise] [get_property $pin clocks]]
}

foreach copy [expr {[llength $copies] ? $copies : {""}}] {
  foreach lane {0 1} {
    set where [string trimleft $copy/lane$lane /]
    lassign [pin_arrival $copy rd_clk$lane] root_arrival clocks
    if {[llength $clocks] != 1} {
      error "[llength $clocks] clocks at the pin of $where"
    }

    set arrivals {}
    foreach sink [all_registers -clock_pins -clock $clocks] {
      if {![string match $copy* [get_full_name $sink]]} {
        continue
      }
      set arrival [get_property $sink arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "[get_name $clocks] does not reach [get_full_name $sink]"
      }
      lappend arrivals [list [expr {$arrival - $root_arrival}] [get_full_name $sink]]
    }
    if {[llength $arrivals] == 0} {
      error "[get_name $clocks] reaches no flop of $where"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    puts "$where: [llength $arrivals] flops on [get_name $clocks], from [ps [lindex $earliest 0]] ps at [lindex $earliest 1]\
      to [ps [lindex $latest 0]] ps at [lindex $latest 1]"
    record read_clock insertion $where [ps [lindex $latest 0]] <= 350 ps
    record read_clock skew $where [ps [expr {[lindex $latest 0] - [lindex $earliest 0]}]] <= 80 ps
  }
}
