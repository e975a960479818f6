# repair_timing leaves a few hold misses that it won't buffer (RSZ-0064); buffers bring each such pin up to
# the margin while its setup slack stays above a bar. where the pin's setup is too tight (a synchronizer's
# D, which the reset also reaches), the buffer goes on the input of its driver that carries the hold path.

# the names first, since a new buffer frees the paths found
set names {}
foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 10000 -endpoint_path_count 1] {
  lappend names [get_full_name [get_property $path endpoint]]
}
set names [lsort -unique $names]
puts "hold mend: [llength $names] pins under the margin"

# a pin that already meets hold, only short of the margin, gets a buffer only if its setup keeps the bar
# after the buffer's own delay, so that a buffer for the margin alone never takes setup under the bar
proc setup_bar {hold} {
  if {$hold >= 0} {
    return [expr {$::env(SVU_MEND_SETUP_SLACK) + $::env(SVU_MEND_BUFFER_DELAY)}]
  }
  return $::env(SVU_MEND_SETUP_SLACK)
}

proc mend_point {name} {
  set pin [get_pins $name]
  set hold [get_property $pin slack_min]
  if {$hold >= $::env(HOLD_SLACK_MARGIN)} {
    return ""
  }
  if {[get_property $pin slack_max] > [setup_bar $hold]} {
    return $pin
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
    set hold [get_property $input slack_min]
    if {$hold < $::env(HOLD_SLACK_MARGIN) && [get_property $input slack_max] > [setup_bar $hold]} {
      return $input
    }
  }
  return ""
}

# a buffer a round at each pin still short, and the parasitics once a round
set buffers 0
for {set round 0} {$round < 8 && [llength $names]} {incr round} {
  set short {}
  foreach name $names {
    set point [mend_point $name]
    if {$point ne ""} {
      # a net named like an instance makes the SPEF reader take the net's nodes for the instance's pins
      insert_buffer -load_pins $point -buffer_cell $::env(HOLD_BUF_CELL) -buffer_name hold_mend -net_name hold_mend_net
      incr buffers
      lappend short $name
    }
  }
  estimate_parasitics -placement
  set names $short
}
puts "hold mend: $buffers buffers"

foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  puts [format "hold mend: left %s hold %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
