# clocks
create_clock -name core_clk -period 937 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
foreach channel {0 1 2 3} {
  create_clock -name ch${channel}_rd_clk0 -period 937 [get_ports ch${channel}_rd_clk0]
  create_clock -name ch${channel}_rd_clk1 -period 937 [get_ports ch${channel}_rd_clk1]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# the line buffer and pointer cache macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# drivers and loads
# timing views are written without drivers, because write_timing_model folds the clock driver into every arc
if {![info exists ::svu_timing_view]} {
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
}
# the spine's repeaters
set_load 6 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
# the register bus
set_load 4 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
# the controllers' input stages next to the pins
set_load 2 [get_ports {ch*_ctl_req_valid ch*_ctl_req_addr[*] ch*_ctl_req_tag[*]}]
# the test controller
set_load 2 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# core_clk: host AXI
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 470 [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_input_delay {*}$outside -min 0 [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_output_delay {*}$outside -max 470 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set_output_delay {*}$outside -min 0 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]

# core_clk: controllers
set_input_delay {*}$outside -max 380 [get_ports {ch*_ctl_req_ready ch*_ctl_tag_valid ch*_ctl_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ch*_ctl_req_ready ch*_ctl_tag_valid ch*_ctl_tag[*]}]
set_output_delay {*}$outside -max 380 [get_ports {ch*_ctl_req_valid ch*_ctl_req_addr[*] ch*_ctl_req_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ch*_ctl_req_valid ch*_ctl_req_addr[*] ch*_ctl_req_tag[*]}]

# core_clk: chain ends
# the scan flops take SI in this mode too, so the chain ports get half the period like the partitions' own
set_input_delay {*}$outside -max 468.5 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 468.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# apb_clk: register port
set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# read clocks: phy lanes
# the PHY's window of 60 to 450 ps after the pin edge, written from the edge before
foreach channel {0 1 2 3} {
  foreach lane {0 1} {
    set lane_ports [get_ports "ch${channel}_phy${lane}_*"]
    set_input_delay -clock ch${channel}_rd_clk$lane -max 997 $lane_ports
    set_input_delay -clock ch${channel}_rd_clk$lane -min 450 $lane_ports
  }
}

# apb_clk and core_clk crossings
# the register file and the core meet only through two-flop synchronizers and through descriptor and read data
# held steady while their qualifier crosses, so every path gets one core period and no hold check
set_max_delay 937 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# same for the core's acknowledge, read data and core-up flag
set_max_delay 937 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# no phase relation between the register clock and the core
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# no phase relation between the core and the register clock
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# core_clk and read clocks
# each partition's chains start on a lane flop, so scan_in meets a read clock there; the partitions bound that
# crossing by one core period without a hold check, and so does the top, whose flat timing saw it unbounded
set_max_delay 937 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ch*_rd_clk*]
# no phase relation between the core and the lanes
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ch*_rd_clk*]

# resets
# both reset pins are asynchronous and reach only reset synchronizers, here and inside the partitions
set_max_delay 937 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# asserted without regard to any clock
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
