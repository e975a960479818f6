# closure pass, top draw 2, row 9: the uncorrectable counter's clock-gate enable stuck at 1 in
# svu_core_regs, judged unobservable by reading ("with no pulse the counter reloads its own value").
# Miter of svu_core_regs against its mutant (tests/cases/mutant_core_regs_uncorr_gate.sed), whose
# ports decide the question: the counters reach nothing else. All four channels in one proof.
# mutant: tests/cases/mutant_core_regs_uncorr_gate.sed rtl/top/svu_core_regs.sv
# expect: pass

[tasks]
proof
reach

[options]
proof: mode prove
proof: timeout 300
reach: mode cover
reach: depth 12

[engines]
proof: abc pdr
reach: smtbmc z3

[script]
read_slang --top svu_core_regs svu_pkg.sv svu_clk_gate.sv svu_sync2.sv svu_core_regs.sv icg_asap7.v
rename svu_core_regs gold
read_slang --top svu_core_regs svu_pkg.sv svu_clk_gate.sv svu_sync2.sv gate/svu_core_regs.sv icg_asap7.v
rename svu_core_regs gate
read_verilog -formal -sv miter.sv
hierarchy -top miter
proc
flatten
connect -unset u_gate.mutant_channel
setundef -undriven -anyconst w:u_gate.mutant_channel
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
../../rtl/lib/svu_clk_gate.sv
../../rtl/lib/svu_sync2.sv
../../rtl/top/svu_core_regs.sv
../../sim/icg_asap7.v
gate/svu_core_regs.sv ../../build/mutant-proofs/row09_uncorr_gate/gate/svu_core_regs.sv
equal_init.py
single_clock.ys
latch_open.v

[file miter.sv]
module miter (
  input logic            clk,
  input logic            core_rst,
  input logic [3:0][1:0] stat_overflow,
  input logic [3:0]      stat_underflow,
  input logic [3:0][3:0] stat_peak0,
  input logic [3:0][3:0] stat_peak1,
  input logic [3:0][1:0] stat_corr,
  input logic [3:0][1:0] stat_uncorr,
  input logic [3:0]      stat_untagged,
  input logic [3:0]      stat_tag_lost,
  input logic            scan_en,
  input logic            reg_req,
  input logic [4:0]      reg_addr
);
  (* keep *) wire mutant_init = $initstate;  // equal_init.py: both sides start from the same state

  // reset: rst is the top's synchronized core reset, high from power-up and, at each assertion, held
  // for at least RESET_CYCLES; the specification's minimum is 256 (doc/interface.rst, Reset), so a
  // proof with a shorter minimum covers it
  localparam int RESET_CYCLES = 4;
  reg        rst = 1'b1;
  reg  [8:0] held = 9'd0;
  reg        checking = 1'b0;
  always @(posedge clk) begin
    rst <= core_rst || (rst && held < 9'(RESET_CYCLES - 1));  // the reset rule below, built in for scorr
    held <= rst ? (held == 9'd256 ? held : held + 9'd1) : 9'd0;
    if (!rst) checking <= 1'b1;
  end
  always @* if (rst && held < 9'(RESET_CYCLES - 1)) assume(core_rst);  // each reset lasts RESET_CYCLES or more
  always @* assume(!scan_en);  // functional mode: scan shift is not part of the question (tied low below)

  logic        gold_core_up, gate_core_up, gold_core_ready, gate_core_ready, gold_ack, gate_ack;
  logic [31:0] gold_data, gate_data;

  gold u_gold (.clk(clk), .rst(rst), .scan_en(1'b0), .stat_overflow, .stat_underflow, .stat_peak0,
    .stat_peak1, .stat_corr, .stat_uncorr, .stat_untagged, .stat_tag_lost, .core_up(gold_core_up),
    .core_ready(gold_core_ready), .reg_req, .reg_addr, .reg_ack(gold_ack), .reg_data(gold_data));
  gate u_gate (.clk(clk), .rst(rst), .scan_en(1'b0), .stat_overflow, .stat_underflow, .stat_peak0,
    .stat_peak1, .stat_corr, .stat_uncorr, .stat_untagged, .stat_tag_lost, .core_up(gate_core_up),
    .core_ready(gate_core_ready), .reg_req, .reg_addr, .reg_ack(gate_ack), .reg_data(gate_data));

  // the outputs agree in every step from the first release of reset on
  always @* if (checking || !rst) assert({gold_core_up, gold_core_ready, gold_ack, gold_data}
                                 == {gate_core_up, gate_core_ready, gate_ack, gate_data});

  // the assumptions leave room for traffic: a register read answers out of reset
  always @* cover(checking && gold_ack && gold_data != 32'd0);
endmodule
