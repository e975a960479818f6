set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_row {names y from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set x [expr {$from + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.24} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# south edge: lane 0, controller, lane 1, each lane in bit order with its clock in the middle
foreach lane {0 1} {
  set dq [ports phy${lane}_dq*]
  set lane_pins($lane) [concat [lrange $dq 0 35] rd_clk$lane phy${lane}_valid [lrange $dq 36 end] [ports phy${lane}_ecc*]]
}
set controller [concat ctl_req_valid ctl_req_ready [ports ctl_req_addr*] [ports ctl_req_tag*] ctl_tag_valid [ports {ctl_tag\[*}]]
place_row $lane_pins(0) 0 1.0 [expr {0.38 * $width}]
place_row $controller 0 [expr {0.38 * $width}] [expr {0.62 * $width}]
place_row $lane_pins(1) 0 [expr {0.62 * $width}] [expr {$width - 1.0}]

# north edge: test and reset, the top's request port, status and the return port, with core_clk in the middle
set north [concat [ports scan_in*] scan_en test_mode scan_clk core_rst_n \
  req_valid req_ready [ports req_addr*] [ports req_tag*] [ports stat_*] \
  ret_valid [ports ret_tag*] [ports ret_beat*] ret_poison [ports ret_data*] [ports scan_out*]]
set middle [expr {[llength $north] / 2}]
set north [linsert $north $middle core_clk]
place_row $north $height 1.0 [expr {$width - 1.0}]
