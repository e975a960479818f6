# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test pins
# shift mode: every clock mux passes scan_clk, in the partitions too
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]
# the PHYs hold their read clocks during a shift, and the partitions shift on scan_clk through their own muxes
set_case_analysis 0 [get_ports ch*_rd_clk*]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the line buffer and pointer cache macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# drivers and loads
# the chip's clock trees
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk apb_clk scan_clk ch*_rd_clk*}]
# the host's repeaters at the end of the chip spine
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
# the register bus
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
# the PHYs' and the controllers' output stages, which abut the south edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ch*_phy* ch*_ctl_req_ready ch*_ctl_tag_valid ch*_ctl_tag[*]}]
# resets and test pins from the chip's test controller
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_rst_n apb_rst_n test_mode scan_en scan_in[*]}]
# the spine's repeaters
set_load 6 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
# the register bus
set_load 4 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
# the controllers' input stages next to the pins
set_load 2 [get_ports {ch*_ctl_req_valid ch*_ctl_req_addr[*] ch*_ctl_req_tag[*]}]
# the test controller
set_load 2 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# scan_clk: chains
# 40% of the period outside, for the test controller's wiring
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_clk: other ports
# the output registers shift too and the inputs still reach D, so every port gets the chain ports' budget
set_input_delay {*}$outside -max 4000 [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] ch*_ctl_req_ready ch*_ctl_tag_valid ch*_ctl_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] ch*_ctl_req_ready ch*_ctl_tag_valid ch*_ctl_tag[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast apb_prdata[*] apb_pready apb_pslverr ch*_ctl_req_valid ch*_ctl_req_addr[*] ch*_ctl_req_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast apb_prdata[*] apb_pready apb_pslverr ch*_ctl_req_valid ch*_ctl_req_addr[*] ch*_ctl_req_tag[*]}]

# resets
# in test mode both reset pins pass their synchronizers and reach the D side of every flop, which a shift does not
# use. make scan-sim drives them at random in every shift cycle, so they get one scan period and no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# asserted without regard to scan_clk
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
