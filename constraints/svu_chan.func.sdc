# clocks
create_clock -name core_clk -period 937 [get_ports core_clk]
create_clock -name rd_clk0 -period 937 [get_ports rd_clk0]
create_clock -name rd_clk1 -period 937 [get_ports rd_clk1]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# until the trees are built, the lanes' registers get the insertion that the PHY window asks of their trees
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 280 [get_pins {g_lane*.u_write.*/CLK g_rd_root*.u_rd_rst_sync.*/CLK}]
}

# test pins
# functional mode: every clock mux passes its functional clock
set_case_analysis 0 [get_ports test_mode]
# functional mode: every scan flop takes D
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# timing views are written without drivers, because write_timing_model folds the clock driver into every arc
if {![info exists ::svu_timing_view]} {
  # the top's clock tree and the PHY's clock buffers
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk rd_clk0 rd_clk1 scan_clk}]
  # the PHY's and the controller's output stages, which abut the south edge
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {phy0_* phy1_* ctl_req_ready ctl_tag_valid ctl_tag[*]}]
  # the top's request issue registers
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {req_valid req_addr[*] req_tag[*]}]
  # reset, test and scan pins, which the top routes from its own pins
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_rst_n test_mode scan_en scan_in[*]}]
}
# the controller's input stage and a short wire
set_load 2 [get_ports {ctl_req_valid ctl_req_addr[*] ctl_req_tag[*]}]
# the top's wire to the staging band above the partition and its register
set_load 4 [get_ports {req_ready ret_* stat_*}]
# the top's scan wiring
set_load 2 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# core_clk: controller
# the top's 380 ps plus 40 ps for its port buffer and wire between its pin and ours
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 420 [get_ports {ctl_req_ready ctl_tag_valid ctl_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_req_ready ctl_tag_valid ctl_tag[*]}]
set_output_delay {*}$outside -max 420 [get_ports {ctl_req_valid ctl_req_addr[*] ctl_req_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ctl_req_valid ctl_req_addr[*] ctl_req_tag[*]}]

# core_clk: top
# half the period goes to the top's register and its wire to our north edge
set top_share [expr {0.5 * 937}]
set_input_delay {*}$outside -max $top_share [get_ports {req_valid req_addr[*] req_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_addr[*] req_tag[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {req_ready ret_* stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready ret_* stat_*}]

# core_clk: chain ends
# the scan flops take SI in this mode too, so the chain ports get the same share as the top's other ports
set_input_delay {*}$outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# rd_clk0 and rd_clk1: phy lanes
# the PHY's window of 60 to 450 ps after the pin edge, written from the edge before
set_input_delay -clock rd_clk0 -max 997 [get_ports {phy0_valid phy0_dq[*] phy0_ecc[*]}]
set_input_delay -clock rd_clk0 -min 450 [get_ports {phy0_valid phy0_dq[*] phy0_ecc[*]}]
set_input_delay -clock rd_clk1 -max 997 [get_ports {phy1_valid phy1_dq[*] phy1_ecc[*]}]
set_input_delay -clock rd_clk1 -min 450 [get_ports {phy1_valid phy1_dq[*] phy1_ecc[*]}]

# rd_clk and core_clk crossings
# the read clocks have no fixed phase to core_clk: only synchronized levels and Gray counts cross, and buffer
# words are read after their pointer has crossed, so every path gets one core period and no hold check
set_max_delay 937 -ignore_clock_latency -from [get_clocks {rd_clk0 rd_clk1}] -to [get_clocks core_clk]
# same for the core side's enable and read pointers
set_max_delay 937 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rd_clk0 rd_clk1}]
# no phase relation between the lanes and the core
set_false_path -hold -from [get_clocks {rd_clk0 rd_clk1}] -to [get_clocks core_clk]
# no phase relation between the core and the lanes
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rd_clk0 rd_clk1}]

# gray pointers
# the bits of a pointer may reach their first stage at most 250 ps apart; 150 ps of path leaves 100 ps for the
# launching tree's skew
set_max_delay 150 -ignore_clock_latency -from [get_clocks {rd_clk0 rd_clk1}] -to [get_pins {g_lane*.u_read.u_write_sync.meta*/D g_lane*.u_read.u_peak_sync.meta*/D}]
# read pointers back to the write sides, bounded alike
set_max_delay 150 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {g_lane*.u_write.u_read_sync.meta*/D}]

# reset
# core_rst_n is asynchronous and only reaches the reset synchronizers, which release on their own clocks
set_max_delay 937 -ignore_clock_latency -from [get_ports core_rst_n]
# asserted without regard to any clock
set_false_path -hold -from [get_ports core_rst_n]
