# shift mode in the same session: scan_clk through the clock roots to every flop, against the functional clocks
# exclusively, so that chain links between the core and register trees get their hold repair. test_mode and
# scan_en are left free here and only sign-off's modes hold them
unset_case_analysis [get_ports {test_mode scan_en}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk apb_clk ch*_rd_clk*}]
