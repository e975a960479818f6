set root [sta::get_port_pin_error pin [get_ports core_clk]]
set root_arrival [get_property $root arrival_max_rise]

# flops, then the SRAMs' clock pins, which are not registers to the timer
set sinks [all_registers -clock_pins -clock core_clk]
set flops [llength $sinks]
foreach memory [get_cells -hierarchical -quiet -filter "is_memory"] {
  foreach pin [get_pins -of_objects $memory -filter "is_clock"] {
    if {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend sinks $pin
    }
  }
}
puts "core_clk: $flops flops and [expr {[llength $sinks] - $flops}] SRAM clock pins"
if {$flops == 0} {
  error "core_clk reaches no flop"
}

# late arrivals, all under the same derate
set latest ""
set earliest ""
foreach sink $sinks {
  set arrival [get_property $sink arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "core_clk does not reach [get_full_name $sink]"
  }
  set insertion [expr {$arrival - $root_arrival}]
  if {$latest eq "" || $insertion > [lindex $latest 0]} {
    set latest [list $insertion [get_full_name $sink]]
  }
  if {$earliest eq "" || $insertion < [lindex $earliest 0]} {
    set earliest [list $insertion [get_full_name $sink]]
  }
}
puts "core_clk: earliest [ps [lindex $earliest 0]] ps at [lindex $earliest 1]"
record core_clock insertion [lindex $latest 1] [ps [lindex $latest 0]] <= 600 ps
record core_clock skew [lindex $earliest 1] [ps [expr {[lindex $latest 0] - [lindex $earliest 0]}]] <= 100 ps
