# scan inputs, read after the functional constraints by the flat sessions alone, which time the partitions' netlists.
# each partition's chains start on a lane capture flop, so scan_in meets a read clock at its SI pin. scan_en holds
# every scan flop on D in this mode, so nothing of scan_in reaches read-clock state. the top's budget of scan_in
# carries the top's mean core_clk arrival (about 505 ps at SS), which the latency-free bound of one core period
# then counts against the lane flop, and the partition's own sign-off already bounds it against its own tree
set_false_path -from [get_ports {scan_in[*]}] -to [get_clocks {ch*_rd_clk*}]
