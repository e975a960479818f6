# closure pass, top draw 2, row 7: bank 1's lane constant 1 turned to 0 in svu_bank_arb, judged
# unobservable by reading ("it adds a bank 1 read whose data no reader takes"). The readers take the
# banks' words through svu_view's bank_rdata, so the miter is of svu_view against its mutant with the
# line buffer's read ports as a model in the miter: bank_ren and bank_raddr are compared only through
# what the readers make of the words; every other output in every cycle.
# mutant: tests/cases/mutant_bank_arb_lane1.sed rtl/top/svu_bank_arb.sv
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
proof: abc pdr
reach: smtbmc z3

[script]
read_slang --top svu_view svu_pkg.sv svu_view_pkg.sv svu_clk_gate.sv svu_view_fifo.sv svu_view_word_fifo.sv svu_view_stream.sv svu_idx_reader.sv svu_val_reader.sv svu_bank_arb.sv svu_beat_former.sv svu_gather_out.sv svu_view_out.sv svu_view.sv icg_asap7.v
rename svu_view gold
read_slang --top svu_view svu_pkg.sv svu_view_pkg.sv svu_clk_gate.sv svu_view_fifo.sv svu_view_word_fifo.sv svu_view_stream.sv svu_idx_reader.sv svu_val_reader.sv gate/svu_bank_arb.sv svu_beat_former.sv svu_gather_out.sv svu_view_out.sv svu_view.sv icg_asap7.v
rename svu_view gate
read_verilog -formal -sv miter.sv
hierarchy -top miter
proc
flatten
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
../../sim/icg_asap7.v
gate/svu_bank_arb.sv ../../build/mutant-proofs/row07_bank_arb_lane1/gate/svu_bank_arb.sv
equal_init.py
single_clock.ys
latch_open.v

[file miter.sv]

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
  input logic [0:0] beat_ready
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

  gold u_gold (.clk, .rst, .scan_en(1'b0), .bank_rdata(gold_bank_rdata), .work_valid, .work, .desc, .fill_count, .fill_poison, .x_ready, .beat_ready, .work_ready(gold_work_ready), .bank_ren(gold_bank_ren), .bank_raddr(gold_bank_raddr), .x_valid(gold_x_valid), .x(gold_x), .slot_free(gold_slot_free), .beat_valid(gold_beat_valid), .beat_data(gold_beat_data), .beat_err(gold_beat_err), .job_done(gold_job_done), .job_done_region(gold_job_done_region));
  gate u_gate (.clk, .rst, .scan_en(1'b0), .bank_rdata(gate_bank_rdata), .work_valid, .work, .desc, .fill_count, .fill_poison, .x_ready, .beat_ready, .work_ready(gate_work_ready), .bank_ren(gate_bank_ren), .bank_raddr(gate_bank_raddr), .x_valid(gate_x_valid), .x(gate_x), .slot_free(gate_slot_free), .beat_valid(gate_beat_valid), .beat_data(gate_beat_data), .beat_err(gate_beat_err), .job_done(gate_job_done), .job_done_region(gate_job_done_region));

  // every output but the bank read ports agrees in every cycle from the first release of reset on
  always @* if (checking || !rst) assert({gold_work_ready, gold_x_valid, gold_x, gold_slot_free, gold_beat_valid, gold_beat_data, gold_beat_err, gold_job_done, gold_job_done_region} == {gate_work_ready, gate_x_valid, gate_x, gate_slot_free, gate_beat_valid, gate_beat_data, gate_beat_err, gate_job_done, gate_job_done_region});

  // the assumptions leave room for traffic
  always @* cover(checking && gold_beat_valid);
endmodule
