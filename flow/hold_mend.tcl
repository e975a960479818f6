# repair_timing leaves a few hold misses that it won't buffer (RSZ-0064); buffers right at each such pin
# bring it up to the margin while its setup slack stays above twice its own margin

# the names first, since a new buffer frees the paths found
set names {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
  lappend names [get_full_name [get_property $path endpoint]]
}
set names [lsort -unique $names]
puts "hold mend: [llength $names] pins below 0"

# a buffer a round at each pin still short, and the parasitics once a round
set buffers 0
for {set round 0} {$round < 8 && [llength $names]} {incr round} {
  set short {}
  foreach name $names {
    set pin [get_pins $name]
    if {[get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN) &&
        [get_property $pin slack_max] > 2 * $::env(SETUP_SLACK_MARGIN)} {
      # a net named like an instance makes the SPEF reader take the net's nodes for the instance's pins
      insert_buffer -load_pins $pin -buffer_cell $::env(HOLD_BUF_CELL) -buffer_name hold_mend -net_name hold_mend_net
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
