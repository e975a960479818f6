# closure pass, top default draw, row 12: free_valid of u_view.u_idx_reader.u_stream reset to 1
# (svu_view_stream), judged unobservable by reading ("its only effect is one release that reaches the
# free list two cycles after reset, when all 128 slots are free"). slot_free goes from svu_view to the
# planner's free list alone (svu_request, svu_planner), so the miter is of svu_view with that free list
# (svu_req_free_list) against the same pair with the mutant: every output of the view but slot_free, and
# the free list's head, in every cycle.
# mutant: tests/cases/mutant_view_free_valid_reset.sed rtl/top/svu_view_stream.sv
# expect: pass

[tasks]
proof
reach

[options]
proof: mode prove
proof: timeout 480
reach: mode cover
reach: depth 24

[engines]
proof: abc &get -n; &scorr; &put; pdr
reach: smtbmc z3

[script]
read_slang --top svu_view svu_pkg.sv svu_view_pkg.sv svu_clk_gate.sv svu_view_fifo.sv svu_view_word_fifo.sv svu_view_stream.sv svu_idx_reader.sv svu_val_reader.sv svu_bank_arb.sv svu_beat_former.sv svu_gather_out.sv svu_view_out.sv svu_view.sv icg_asap7.v
rename svu_view gold
read_slang --top svu_view svu_pkg.sv svu_view_pkg.sv svu_clk_gate.sv svu_view_fifo.sv svu_view_word_fifo.sv gate/svu_view_stream.sv svu_idx_reader.sv svu_val_reader.sv svu_bank_arb.sv svu_beat_former.sv svu_gather_out.sv svu_view_out.sv svu_view.sv icg_asap7.v
rename svu_view gate
read_slang --top svu_req_free_list svu_req_free_list.sv
read_verilog -formal -sv miter.sv
hierarchy -top miter
proc
flatten
connect -unset u_gate.u_view.u_idx_reader.u_stream.mutant_here
connect -set u_gate.u_view.u_idx_reader.u_stream.mutant_here 1'1
connect -unset u_gate.u_view.u_val_reader.u_stream.mutant_here
connect -set u_gate.u_view.u_val_reader.u_stream.mutant_here 1'0
write_rtlil controls.il
exec -expect-return 0 -- python3 equal_init.py --check-controls controls.il
setundef -zero
write_rtlil pre_init.il
exec -expect-return 0 -- python3 equal_init.py pre_init.il post_init.il
design -reset
read_rtlil post_init.il
hierarchy -top miter
script single_clock.ys

[files]
../../rtl/svu_pkg.sv
../../rtl/top/svu_view_pkg.sv
../../rtl/lib/svu_clk_gate.sv
../../rtl/top/svu_view_fifo.sv
../../rtl/top/svu_view_word_fifo.sv
../../rtl/top/svu_view_stream.sv
../../rtl/top/svu_idx_reader.sv
../../rtl/top/svu_val_reader.sv
../../rtl/top/svu_bank_arb.sv
../../rtl/top/svu_beat_former.sv
../../rtl/top/svu_gather_out.sv
../../rtl/top/svu_view_out.sv
../../rtl/top/svu_view.sv
../../rtl/top/svu_req_free_list.sv
../../sim/icg_asap7.v
gate/svu_view_stream.sv ../../build/mutant-proofs/row12_free_valid_reset/gate/svu_view_stream.sv
equal_init.py
single_clock.ys
latch_open.v

[file miter.sv]

module gold_pair (input logic clk, input logic rst, input logic [511:0] bank_rdata, input logic take, input logic [0:0] work_valid, input logic [152:0] work, input logic [663:0] desc, input logic [1535:0] fill_count, input logic [511:0] fill_poison, input logic [0:0] x_ready, input logic [0:0] beat_ready, output logic [0:0] work_ready, output logic [7:0] bank_ren, output logic [55:0] bank_raddr, output logic [0:0] x_valid, output logic [42:0] x, output logic [127:0] slot_free, output logic [0:0] beat_valid, output logic [255:0] beat_data, output logic [0:0] beat_err, output logic [0:0] job_done, output logic [1:0] job_done_region, output logic head_valid, output logic [6:0] head_index);
  gold u_view (.clk, .rst, .scan_en(1'b0), .bank_rdata, .work_valid, .work, .desc, .fill_count, .fill_poison, .x_ready, .beat_ready, .work_ready, .bank_ren, .bank_raddr, .x_valid, .x, .slot_free, .beat_valid, .beat_data, .beat_err, .job_done, .job_done_region);
  svu_req_free_list u_slot_free (.clk, .rst, .release_mask(slot_free), .take, .head_valid, .head_index);
endmodule

module gate_pair (input logic clk, input logic rst, input logic [511:0] bank_rdata, input logic take, input logic [0:0] work_valid, input logic [152:0] work, input logic [663:0] desc, input logic [1535:0] fill_count, input logic [511:0] fill_poison, input logic [0:0] x_ready, input logic [0:0] beat_ready, output logic [0:0] work_ready, output logic [7:0] bank_ren, output logic [55:0] bank_raddr, output logic [0:0] x_valid, output logic [42:0] x, output logic [127:0] slot_free, output logic [0:0] beat_valid, output logic [255:0] beat_data, output logic [0:0] beat_err, output logic [0:0] job_done, output logic [1:0] job_done_region, output logic head_valid, output logic [6:0] head_index);
  gate u_view (.clk, .rst, .scan_en(1'b0), .bank_rdata, .work_valid, .work, .desc, .fill_count, .fill_poison, .x_ready, .beat_ready, .work_ready, .bank_ren, .bank_raddr, .x_valid, .x, .slot_free, .beat_valid, .beat_data, .beat_err, .job_done, .job_done_region);
  svu_req_free_list u_slot_free (.clk, .rst, .release_mask(slot_free), .take, .head_valid, .head_index);
endmodule

module miter (
  input logic clk,
  input logic core_rst,
  input logic scan_en,
  input logic [511:0] read_shared,
  input logic [511:0] read_gold,
  input logic [511:0] read_gate,
  input logic [0:0] work_valid,
  input logic [152:0] work,
  input logic [663:0] desc,
  input logic [1535:0] fill_count,
  input logic [511:0] fill_poison,
  input logic [0:0] x_ready,
  input logic [0:0] beat_ready,
  input logic [0:0] take
);
  (* keep *) wire mutant_init = $initstate;  // equal_init.py: both sides start from the same state

  // rst is the top's synchronized core reset, high from power-up and, at each assertion, held for at least
  // RESET_CYCLES; the specification's minimum is 256 core_clk cycles (doc/interface.rst, Reset), so a proof
  // with a shorter minimum covers it
  localparam int RESET_CYCLES = 4;
  reg       rst = 1'b1;
  reg [8:0] held = 9'd0;
  reg       checking = 1'b0;
  reg [5:0] since = 6'd0;
  always @(posedge clk) begin
    rst <= core_rst || (rst && held < 9'(RESET_CYCLES - 1));  // the reset rule below, built in for scorr
    held <= rst ? (held == 9'd256 ? held : held + 9'd1) : 9'd0;
    since <= rst ? 6'd0 : (since == 6'd63 ? since : since + 6'd1);
    if (!rst) checking <= 1'b1;
  end
  always @* if (rst && held < 9'(RESET_CYCLES - 1)) assume(core_rst);  // each reset lasts RESET_CYCLES or more
  always @* assume(!scan_en);  // functional mode: scan shift is not part of the question (tied low below)

  logic [0:0] gold_work_ready, gate_work_ready;
  logic [7:0] gold_bank_ren, gate_bank_ren;
  logic [55:0] gold_bank_raddr, gate_bank_raddr;
  logic [0:0] gold_x_valid, gate_x_valid;
  logic [42:0] gold_x, gate_x;
  logic [127:0] gold_slot_free, gate_slot_free;
  logic [0:0] gold_beat_valid, gate_beat_valid;
  logic [255:0] gold_beat_data, gate_beat_data;
  logic [0:0] gold_beat_err, gate_beat_err;
  logic [0:0] gold_job_done, gate_job_done;
  logic [1:0] gold_job_done_region, gate_job_done_region;
  logic gold_head_valid, gate_head_valid;
  logic [6:0] gold_head_index, gate_head_index;

  // the line buffer's eight banks (svu_line_buffer, fakeregfile_128x64): a read returns the word in the next
  // cycle and rdata holds while no read; both sides see the same memory, written by the unchanged reassembly
  // path, so the same address read in the same cycle gives the same word, and any other read an unrelated
  // word. A word is never read and written in one cycle (doc/interface.rst, Where requests meet)
  logic [7:0][63:0] gold_bank_rdata = '0, gate_bank_rdata = '0;
  for (genvar b = 0; b < 8; b++) begin : g_bank
    wire same = gold_bank_ren[b] && gate_bank_ren[b] && gold_bank_raddr[7*b+6:7*b] == gate_bank_raddr[7*b+6:7*b];
    always @(posedge clk) begin
      if (gold_bank_ren[b]) gold_bank_rdata[b] <= same ? read_shared[64*b+63:64*b] : read_gold[64*b+63:64*b];
      if (gate_bank_ren[b]) gate_bank_rdata[b] <= same ? read_shared[64*b+63:64*b] : read_gate[64*b+63:64*b];
    end
  end

  // the planner takes a slot only for a chunk of work, and work starts from an AR, which the unit takes only
  // from core_ready on, in the 16th cycle after its synchronized reset (svu_core_regs, svu_axi_sub)
  wire take_eff = take && since >= 6'd16;  // the rule below, built in
  always @* if (since < 6'd16) assume(!take);

  gold_pair u_gold (.clk, .rst, .bank_rdata(gold_bank_rdata), .take(take_eff), .work_valid, .work, .desc, .fill_count, .fill_poison, .x_ready, .beat_ready, .work_ready(gold_work_ready), .bank_ren(gold_bank_ren), .bank_raddr(gold_bank_raddr), .x_valid(gold_x_valid), .x(gold_x), .slot_free(gold_slot_free), .beat_valid(gold_beat_valid), .beat_data(gold_beat_data), .beat_err(gold_beat_err), .job_done(gold_job_done), .job_done_region(gold_job_done_region), .head_valid(gold_head_valid), .head_index(gold_head_index));
  gate_pair u_gate (.clk, .rst, .bank_rdata(gate_bank_rdata), .take(take_eff), .work_valid, .work, .desc, .fill_count, .fill_poison, .x_ready, .beat_ready, .work_ready(gate_work_ready), .bank_ren(gate_bank_ren), .bank_raddr(gate_bank_raddr), .x_valid(gate_x_valid), .x(gate_x), .slot_free(gate_slot_free), .beat_valid(gate_beat_valid), .beat_data(gate_beat_data), .beat_err(gate_beat_err), .job_done(gate_job_done), .job_done_region(gate_job_done_region), .head_valid(gate_head_valid), .head_index(gate_head_index));

  // every output of the view but slot_free, which only the free list reads, and the free list's head agree in
  // every cycle from the first release of reset on
  always @* if (checking || !rst) assert({gold_work_ready, gold_bank_ren, gold_bank_raddr, gold_x_valid, gold_x, gold_beat_valid, gold_beat_data, gold_beat_err, gold_job_done, gold_job_done_region, gold_head_valid, gold_head_index} == {gate_work_ready, gate_bank_ren, gate_bank_raddr, gate_x_valid, gate_x, gate_beat_valid, gate_beat_data, gate_beat_err, gate_job_done, gate_job_done_region, gate_head_valid, gate_head_index});

  // the assumptions leave room for traffic
  always @* cover(checking && gold_beat_valid);
endmodule
