include = "signoff/svu_chan.limits.toml"
design = "designs/svu_chan.json"

[files]
synth = "build/chan/results/asap7/svu_chan/base/1_2_yosys.v"
odb = "build/chan/results/asap7/svu_chan/base/6_final.odb"
gds = "build/chan/results/asap7/svu_chan/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/svu_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svu_chan.shift.sdc"]

# port budgets, from the top's: the controller's 380 ps plus 40 ps for the top's port buffer and wire, the PHY
# window unchanged at our pin, and half the period for the top's side of the request and return ports
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "phy*"
modes = ["func"]
input_ns = [0.450, 0.997]
against = "pin"

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.4685]
output_ns = [0.0, 0.4685]

[[timing.port]]
name = "ret_*"
modes = ["func"]
output_ns = [0.0, 0.4685]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.4685]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4685]
output_ns = [0.0, 0.4685]

# in shift mode every port is timed against scan_clk, with 40% of its period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads
[[timing.port]]
name = "*_clk*"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "ctl_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "phy*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "req_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop with SE on scan_en and stitches the chains after placement"

# reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through a synchronizer on the core clock and one on each read clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test mode the reset passes the synchronizers, so the tester holds it steady through a shift"

# write side to core side
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_write.write_gray*", "g_lane*.u_write.write_index[4]*"]
to = ["g_lane*.u_read.u_write_sync.meta*"]
reason = "write pointer in a cyclic Gray code of 24 states; synthesis shares its top bit with the index register"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_write.peak_gray*", "g_lane*.u_write.peak[3]*"]
to = ["g_lane*.u_read.u_peak_sync.meta*"]
reason = "peak occupancy in Gray code, which grows by one at a time; synthesis shares its top bit with the binary peak register"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_write.overflow*"]
to = ["g_lane*.u_read.u_overflow_sync.meta*"]
reason = "sticky overflow flag, a level"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_write.u_enable_sync.q*"]
to = ["g_lane*.u_read.u_open_sync.meta*"]
reason = "the write side's open flag, a level that the core side waits for"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_write.entries*"]
reason = "buffer words, read only once the write pointer that covers them has passed its synchronizer"

# core side to write side
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_read.read_gray*", "g_lane*.u_read.read_index[4]*"]
to = ["g_lane*.u_write.u_read_sync.meta*"]
reason = "read pointer in a cyclic Gray code of 24 states; synthesis shares its top bit with the index register"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.enable*"]
to = ["g_lane*.u_write.u_enable_sync.meta*"]
reason = "write enable, a level raised once after reset and dropped on a fault"
