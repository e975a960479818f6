# deliberately bad partition for the floorplan check: rd_clk0 moved to the north edge, two data bits of lane 1
# swapped, and the chains broken after their tenth flop
read_db $::env(SVU_CASE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

set box [[$block findBTerm rd_clk0] getBBox]
place_pin -pin_name rd_clk0 -layer M5 -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$die yMax]]] \
  -pin_size {0.024 0.24} -force_to_die_boundary

set low [[$block findBTerm {phy1_dq[4]}] getBBox]
set high [[$block findBTerm {phy1_dq[5]}] getBBox]
place_pin -pin_name {phy1_dq[4]} -layer M5 -location [list [ord::dbu_to_microns [$high xMin]] 0] -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name {phy1_dq[5]} -layer M5 -location [list [ord::dbu_to_microns [$low xMin]] 0] -pin_size {0.024 0.24} -force_to_die_boundary

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr seen] % 1000 == 10} {
    [$inst findITerm SI] disconnect
  }
}

write_db $::env(SVU_CASE_OUT)
