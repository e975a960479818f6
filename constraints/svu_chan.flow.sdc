# the flow's constraints from the clock tree on: the functional ones with the test pins free and scan_clk
# beside the functional clocks, so that repair fixes hold on the shift paths too
source [file join [file dirname [info script]] svu_chan.func.sdc]

# test pins
# placement held them by case analysis; from here on both the chains and every clock mux input are timed. scan_en
# must stay free: OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so the gated registers
# would go untimed
unset_case_analysis [get_ports {test_mode scan_en}]

# placement's ideal latency on the lane registers, which the built lane trees replace
unset_clock_latency [get_pins {g_lane*.u_write.*/CLK g_rd_root*.u_rd_rst_sync.*/CLK}]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# the clock muxes pass either scan_clk or the functional clocks, never both
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk rd_clk0 rd_clk1}]

# scan_clk: every port but the PHY's, with the shift constraints' budgets beside the functional ones
# the PHY ports get no shift budget here: in shift mode their capture flops take SI, and the hold delay that the
# budget asks at D would come out of the PHY window's setup margin at FF. the shift constraints still time it, by
# the kit's unconditional check on D
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*] ctl_req_ready ctl_tag_valid ctl_tag[*] req_valid req_addr[*] req_tag[*]}]
set scan_outputs [get_ports {scan_out[*] ctl_req_valid ctl_req_addr[*] ctl_req_tag[*] req_ready ret_* stat_*}]
set_input_delay {*}$scan_outside -max 4000 -add_delay $scan_inputs
set_input_delay {*}$scan_outside -min 0 -add_delay $scan_inputs
set_output_delay {*}$scan_outside -max 4000 -add_delay $scan_outputs
set_output_delay {*}$scan_outside -min 0 -add_delay $scan_outputs
