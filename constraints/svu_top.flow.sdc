# constraints of the flow from the clock tree on: the functional set, with the test pins free and scan_clk on the
# same roots, so that repair also sees the shift paths (sign-off holds the test pins in each of its modes)
source [file join [file dirname [info script]] svu_top.func.sdc]

# test pins
unset_case_analysis [get_ports {test_mode scan_en}]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# the root muxes pass scan_clk or the functional clocks, never both
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk apb_clk ch*_rd_clk*}]

# scan_clk: the top's own ports, with the shift constraints' budgets beside the functional ones
# without them repair saw no shift hold at port-fed flops (top run 3: apb_pwdata into the region descriptors
# -3.9 ps, scan_in[4] into chain 4's head -9.6 ps). the PHY and controller ports run bare to the partitions'
# pins, where nothing can be inserted, so they stay out
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*] axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set scan_outputs [get_ports {scan_out[*] axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$scan_outside -max 4000 -add_delay $scan_inputs
set_input_delay {*}$scan_outside -min 0 -add_delay $scan_inputs
set_output_delay {*}$scan_outside -max 4000 -add_delay $scan_outputs
set_output_delay {*}$scan_outside -min 0 -add_delay $scan_outputs
