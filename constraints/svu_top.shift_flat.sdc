# PHY ports, read after the shift constraints by the flat sessions alone, which time the partitions' netlists.
# the partition's timing view is written from its functional constraints and has no shift arc from these pins,
# so at the top these two would match no path
# the partitions' PHY capture flops take SI in shift, and their D pins keep the kit's unconditioned hold check,
# so the PHY ports get one scan period and no hold check, as in the partition's shift constraints. the scan
# shift simulation drives every data input at random in every shift cycle and checks each chain's stream
set_max_delay 10000 -ignore_clock_latency -from [get_ports {ch*_phy*}]
set_false_path -hold -from [get_ports {ch*_phy*}]

# partitions' functional pins between the levels
# in shift the partitions' flops take scan_clk through their own scan-clock inputs, about 125 ps after the top's at
# SS on top run 7. every path through these pins ends at a D pin or a clock gate's enable, in a partition (controller
# inputs, request port) or at the top (return and status ports), and neither is used in shift: each scan flop takes
# SI, and scan_en holds each gate open. the chains cross the levels only at scan_in and scan_out, and the controller's
# request outputs keep their port budget, so these stay timed. the scan shift simulation drives every data input at
# random in every shift cycle, while the top's flops shift chain data onto the request port, and checks each chain's
# stream
set_false_path -hold -through [get_pins {u_chan*/ctl_req_ready u_chan*/ctl_tag_valid u_chan*/ctl_tag[*]}]
set_false_path -hold -through [get_pins {u_chan*/req_valid u_chan*/req_addr[*] u_chan*/req_tag[*] u_chan*/req_ready}]
set_false_path -hold -through [get_pins {u_chan*/ret_* u_chan*/stat_*}]
