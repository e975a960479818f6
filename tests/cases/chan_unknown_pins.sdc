# deliberately bad constraints for the flow checks: the partition's own, and a Gray pointer bound whose
# synchronizer name matches nothing, which would leave a bound on every path from the read clock
source constraints/svu_chan.func.sdc
# write pointers under a name that the design does not use
set_max_delay 150 -ignore_clock_latency -from [get_clocks rd_clk0] -to [get_pins {g_lane*.u_read.u_wr_sync.meta*/D}]
