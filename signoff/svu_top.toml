include = "signoff/svu_top.limits.toml"
design = "designs/svu_top.json"

# set by CI's early check to the placed partition's views, and by its failing case to a file of tests/cases
[vars]
chan_views = "build/chan/views/final"
func_sdc = "constraints/svu_top.func.sdc"

[files]
synth = "build/top/results/asap7/svu_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/svu_top/eco/6_final.odb"
gds = "build/top/results/asap7/svu_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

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
lef = "$chan_views/svu_chan.lef"
gds = "build/chan/results/asap7/svu_chan/base/6_final.gds"
lib = { slow = "$chan_views/svu_chan_slow.lib", typical = "$chan_views/svu_chan_typical.lib", fast = "$chan_views/svu_chan_fast.lib" }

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
# the partitions' own synchronizers, which this level reads only as pins
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_chan*.core_rst_n"]
modes = ["func"]
reason = "each partition releases core_rst_n through its own synchronizer on its core clock and on each read clock, which the partition's sign-off run checks"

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
from = ["u_regs.region_desc*"]
to = ["u_desc.u_enable_sync.meta*"]
reason = "region enables, levels held in the descriptor registers; the core also clears them while apb_rst_n is asserted"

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
from = ["u_regs.region_desc*"]
to = ["u_desc.desc*"]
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

# chain inputs of the partitions
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_chan*.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in functional mode at every scan flop of the partitions, so their chain inputs are not captured; the partition's timing view cannot show that select"

# ports that the function leaves unused
[[allow]]
what = "constant_output"
names = ["axi_rresp[0]"]
reason = "the unit answers only OKAY and SLVERR, so bit 0 of rresp is always 0"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "a register transfer starts on apb_psel and ends on apb_pready, so the access phase needs no decode"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned and the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field reaches bits 31 to 28"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "each beat is the aligned 32-byte beat that holds the address, so the five low bits are ignored"

# registers that synthesis merges into a twin with the same clock, reset and next state (Yosys opt_merge), so that
# the final netlist keeps one flop under one of the two names: two elements of a column word share its poison bit,
# the segment index of element 0 has three copies of one bit, the region heads both lookup tags, bit 0 of each
# free list's head select is its free mask's bit 0, and two fields of a view window carry the same bit
[[retimed]]
registers = [
  "u_view.u_beat_former.compare_index_poison[0]",
  "u_view.u_beat_former.compare_value_poison[0]",
  "u_view.u_beat_former.compare_index_poison[2]",
  "u_view.u_beat_former.compare_value_poison[2]",
  "u_view.u_beat_former.compare_index_poison[4]",
  "u_view.u_beat_former.compare_value_poison[4]",
  "u_view.u_beat_former.compare_index_poison[6]",
  "u_view.u_beat_former.compare_value_poison[6]",
  "u_view.u_beat_former.rank_value_poison[0]",
  "u_view.u_beat_former.place_value_poison[0]",
  "u_view.u_beat_former.rank_value_poison[2]",
  "u_view.u_beat_former.place_value_poison[2]",
  "u_view.u_beat_former.rank_value_poison[4]",
  "u_view.u_beat_former.place_value_poison[4]",
  "u_view.u_beat_former.rank_value_poison[7]",
  "u_view.u_beat_former.place_value_poison[7]",
  "u_view.u_beat_former.waiting[33]",
  "u_view.u_beat_former.waiting[34]",
  "u_view.u_beat_former.waiting[508]",
  "u_view.u_beat_former.waiting[509]",
  "u_request.look_tag[14]",
  "u_request.look_tag[15]",
  "u_request.look_tag[30]",
  "u_request.look_tag[31]",
  "u_request.u_planner.u_slot_free.head_select[0]",
  "u_request.u_issue.g_channel[0].u_tag_free.head_select[0]",
  "u_request.u_issue.g_channel[1].u_tag_free.head_select[0]",
  "u_request.u_issue.g_channel[2].u_tag_free.head_select[0]",
  "u_request.u_issue.g_channel[3].u_tag_free.head_select[0]",
  "u_view.u_idx_reader.u_stream.queue[67]",
  "u_view.u_idx_reader.u_stream.queue[106]",
  "u_view.u_val_reader.u_stream.queue[67]",
  "u_view.u_val_reader.u_stream.queue[106]",
]
reason = "merged by synthesis into a twin register that keeps its own name"
