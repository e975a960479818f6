# effective constraints in the command's form whose scan_clk budgets have no reference pin (as before the clock
# tree): the flat session must refuse to refer the top's port budgets to them
create_clock -name scan_clk -period 10.000000 [get_ports {scan_clk}]
set_input_delay 0.000000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {apb_paddr[0]}]
set_input_delay 4.000000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {apb_paddr[0]}]
set_output_delay 0.000000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[0]}]
