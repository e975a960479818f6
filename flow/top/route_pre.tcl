set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_leaves.tcl]

# scan_en and test_mode were held constant through placement, so nothing buffered them: their trees are built
# here, since the first global route would otherwise carry scan_en as one net of 26,000 pins
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose

# registers behind the partitions' outputs
# the partition's view gives its return ports' clock-to-output about 6 ps later at FF than the flat netlists do (top
# run 7: u_chan3/ret_data[105]), so a hold figure at the top is that much too hopeful there: the flow gives these
# registers that much more hold uncertainty, and repair works to it. sign-off keeps its own constraints
set partition_outputs [get_pins -of_objects [get_cells -filter "ref_name == svu_chan"] -filter "direction == output"]
set fed_clock_pins {}
foreach path [find_timing_paths -through $partition_outputs -path_delay min -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set endpoint [get_property $path endpoint]
  if {![string match */D [get_full_name $endpoint]]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend fed_clock_pins $pin
    }
  }
}
set fed_clock_pins [lsort -unique $fed_clock_pins]
if {[llength $fed_clock_pins] == 0} {
  error "no register behind the partitions' outputs"
}
set_clock_uncertainty -hold [expr {8 + $::env(SVU_PARTITION_HOLD_EXTRA)}] $fed_clock_pins
puts "grt: [llength $fed_clock_pins] registers behind the partitions' outputs at $::env(SVU_PARTITION_HOLD_EXTRA) ps more hold uncertainty"
