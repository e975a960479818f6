include = "signoff/svu_top.limits.toml"
design = "designs/svu_top.json"

[files]
synth = "build/top/results/asap7/svu_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/svu_top/base/6_final.odb"
gds = "build/top/results/asap7/svu_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/svu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svu_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# views of the routed partition
[[macro]]
name = "svu_chan"
lef = "build/chan/views/final/svu_chan.lef"
gds = "build/chan/results/asap7/svu_chan/base/6_final.gds"
lib = { slow = "build/chan/views/final/svu_chan_slow.lib", typical = "build/chan/views/final/svu_chan_typical.lib", fast = "build/chan/views/final/svu_chan_fast.lib" }

# port budgets beyond the specification's: the chain ends in functional mode, and every port in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4685]
output_ns = [0.0, 0.4685]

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
name = "axi_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "apb_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ch*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop with SE on scan_en and stitches the top's chains 0 to 7 after placement"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a synchronizer on every clock that it clears"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in test mode the resets pass the synchronizers, so the tester holds them steady through a shift"

# register clock to core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable*"]
to = ["u_desc.u_enable_sync.meta*"]
reason = "region enables, levels; the core also clears them while apb_rst_n is asserted"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_req*"]
to = ["u_core_regs.u_req_sync.meta*"]
reason = "request of the read handshake for registers kept on core_clk, a level held until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_addr*"]
reason = "register address of the read handshake, steady while its request crosses and until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.gather*", "u_regs.pitch_log2*", "u_regs.num_rows*", "u_regs.num_cols*", "u_regs.ptr_base*", "u_regs.idx_base*", "u_regs.val_base*", "u_regs.x_base*"]
reason = "descriptor fields, which cannot be written while their region is enabled and are copied only after the enable has crossed"

# core clock to register clock
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.reg_ack*"]
to = ["u_regs.u_ack_sync.meta*"]
reason = "acknowledge of the read handshake, a level held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.reg_data*"]
reason = "read data of the handshake, loaded before the acknowledge rises and held while it is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_up*"]
to = ["u_regs.u_up_sync.meta*"]
reason = "core-up flag, a level that falls with core_rst_n"
