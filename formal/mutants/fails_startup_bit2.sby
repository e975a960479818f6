# failing case of the mutant proofs (make mutant-proofs-fails): u_control.startup[2] stuck at 1 in
# svu_chan_control, a mutant of the partition's default draw that the resets run catches (closure pass,
# row 11). The miter of svu_chan_control against it must fail: its write sides open four cycles early.
# mutant: tests/cases/mutant_chan_control_startup_bit2.sed rtl/chan/svu_chan_control.sv
# expect: fail

[tasks]
proof
reach

[options]
proof: mode prove
proof: timeout 300
proof: depth 20
reach: mode cover
reach: depth 16

[engines]
smtbmc z3

[script]
read_slang --top svu_chan_control svu_chan_control.sv
rename svu_chan_control gold
read_slang --top svu_chan_control gate/svu_chan_control.sv
rename svu_chan_control gate
read_verilog -formal -sv miter.sv
hierarchy -top miter
proc
flatten
write_rtlil controls.il
exec -expect-return 0 -- python3 equal_init.py --check-controls controls.il
setundef -zero
write_rtlil pre_init.il
exec -expect-return 0 -- python3 equal_init.py pre_init.il post_init.il --lockstep mutant_lockstep
design -reset
read_rtlil post_init.il
hierarchy -top miter
script single_clock.ys

[files]
../../rtl/chan/svu_chan_control.sv
gate/svu_chan_control.sv ../../build/mutant-proofs/fails_startup_bit2/gate/svu_chan_control.sv
equal_init.py
single_clock.ys
latch_open.v

[file miter.sv]
module miter (
  input logic       clk,
  input logic       core_rst,
  input logic [1:0] opened,
  input logic [1:0] overflow,
  input logic       underflow
);
  (* keep *) wire mutant_init = $initstate;  // equal_init.py: both sides start from the same state
  // lemma for k-induction (equal_init.py --lockstep): out of reset both sides hold the same state
  (* keep *) wire mutant_lockstep;

  // rst is the partition's synchronized core reset, high from power-up and, at each assertion, held for at
  // least RESET_CYCLES; the specification's minimum is 256 core_clk cycles (doc/interface.rst, Reset)
  localparam int RESET_CYCLES = 4;
  reg       rst = 1'b1;
  reg [8:0] held = 9'd0;
  reg       checking = 1'b0;
  always @(posedge clk) begin
    rst <= core_rst || (rst && held < 9'(RESET_CYCLES - 1));  // the reset rule below, built in for scorr
    held <= rst ? (held == 9'd256 ? held : held + 9'd1) : 9'd0;
    if (!rst) checking <= 1'b1;
  end
  always @* if (rst && held < 9'(RESET_CYCLES - 1)) assume(core_rst);  // each reset lasts RESET_CYCLES or more
  assign mutant_lockstep = !rst;

  logic gold_enable, gate_enable, gold_started, gate_started, gold_active, gate_active;

  gold u_gold (.clk, .rst, .opened, .overflow, .underflow, .enable(gold_enable), .started(gold_started),
    .active(gold_active));
  gate u_gate (.clk, .rst, .opened, .overflow, .underflow, .enable(gate_enable), .started(gate_started),
    .active(gate_active));

  // the outputs agree in every cycle from the first release of reset on
  always @* if (checking || !rst) assert({gold_enable, gold_started, gold_active}
                                         == {gate_enable, gate_started, gate_active});

  // the assumptions leave room for traffic: the partition starts after a release of reset
  always @* cover(checking && gold_active);
endmodule
