# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test pins
# shift mode: every clock mux passes scan_clk
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# the tester's clock through the top's tree
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {scan_clk core_clk rd_clk0 rd_clk1}]
# the PHY's and the controller's output stages
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {phy0_* phy1_* ctl_req_ready ctl_tag_valid ctl_tag[*]}]
# the top's request issue registers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {req_valid req_addr[*] req_tag[*]}]
# reset, test and scan pins, which the top routes from its own pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_rst_n test_mode scan_en scan_in[*]}]
# the controller's input stage and a short wire
set_load 2 [get_ports {ctl_req_valid ctl_req_addr[*] ctl_req_tag[*]}]
# the top's wire to the staging band above the partition and its register
set_load 4 [get_ports {req_ready ret_* stat_*}]
# the top's scan wiring
set_load 2 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# scan_clk: chains
# 40% of the period outside, for the tester's or the top's chain wiring
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_clk: other ports
# the output registers shift too and the inputs still reach D, so every port gets the chain ports' budget
set_input_delay {*}$outside -max 4000 [get_ports {ctl_req_ready ctl_tag_valid ctl_tag[*] req_valid req_addr[*] req_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_req_ready ctl_tag_valid ctl_tag[*] req_valid req_addr[*] req_tag[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {ctl_req_valid ctl_req_addr[*] ctl_req_tag[*] req_ready ret_* stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {ctl_req_valid ctl_req_addr[*] ctl_req_tag[*] req_ready ret_* stat_*}]

# PHY ports
# in shift every scan flop takes SI, so a PHY input at a capture flop's D is never captured, while the kit's
# scan flop keeps its hold check on D with no condition on SE. the lane flops take scan_clk later than the mean
# arrival that a port budget counts from, and a hold buffer there would come out of the PHY window's FF setup,
# so the PHY ports get one scan period and no hold check, as the resets do. the scan shift simulation drives
# every data input at random in every shift cycle and checks each chain's stream
set_max_delay 10000 -ignore_clock_latency -from [get_ports {phy0_* phy1_*}]
set_false_path -hold -from [get_ports {phy0_* phy1_*}]

# reset
# in test mode core_rst_n passes the synchronizers and reaches every flop; the tester holds it through a shift,
# so it gets one scan period and no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# asserted without regard to scan_clk
set_false_path -hold -from [get_ports core_rst_n]
