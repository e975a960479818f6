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
