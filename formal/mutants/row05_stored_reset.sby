# closure pass, partition draw 3, row 5: stored without its reset in svu_chan_request, judged
# unobservable by reading ("stored drains to 0 in 15 cycles, inside the 256-cycle minimum reset").
# Miter of svu_chan_request against its mutant, whose ports (req_ready and the request to the
# controller) decide the question: stored reaches nothing else.
# mutant: tests/cases/mutant_chan_request_stored_reset.sed rtl/chan/svu_chan_request.sv
# expect: pass

[tasks]
proof
reach

[options]
proof: mode prove
proof: timeout 300
proof: depth 20
reach: mode cover
reach: depth 24

[engines]
proof: smtbmc z3
reach: smtbmc z3

[script]
read_slang --top svu_chan_request svu_clk_gate.sv svu_chan_request.sv icg_asap7.v
rename svu_chan_request gold
read_slang --top svu_chan_request svu_clk_gate.sv gate/svu_chan_request.sv icg_asap7.v
rename svu_chan_request gate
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
../../rtl/lib/svu_clk_gate.sv
../../rtl/chan/svu_chan_request.sv
../../sim/icg_asap7.v
gate/svu_chan_request.sv ../../build/mutant-proofs/row05_stored_reset/gate/svu_chan_request.sv
equal_init.py
single_clock.ys
latch_open.v

[file miter.sv]
module miter (
  input logic        clk,
  input logic        core_rst,
  input logic        scan_en,
  input logic        started,
  input logic        req_valid,
  input logic [25:0] req_addr,
  input logic [6:0]  req_tag,
  input logic        ctl_req_ready
);
  (* keep *) wire mutant_init = $initstate;  // equal_init.py: both sides start from the same state
  // lemma for k-induction (equal_init.py --lockstep): out of reset both sides hold the same state. With
  // a depth above RESET_CYCLES the induction's window always holds a whole reset before a release
  (* keep *) wire mutant_lockstep;

  // rst is the partition's synchronized core reset, high from power-up and, at each assertion, held
  // for at least RESET_CYCLES. The specification's minimum is 256 core_clk cycles (doc/interface.rst,
  // Reset), so a proof with a shorter minimum covers it; 16 is one more than the 15 cycles that the
  // record gives for stored to drain
  localparam int RESET_CYCLES = 16;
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
  always @* assume(!scan_en);  // functional mode: scan shift is not part of the question (tied low below)

  logic        gold_req_ready, gate_req_ready, gold_ctl_req_valid, gate_ctl_req_valid;
  logic [25:0] gold_ctl_req_addr, gate_ctl_req_addr;
  logic [6:0]  gold_ctl_req_tag, gate_ctl_req_tag;

  gold u_gold (.clk, .rst, .scan_en(1'b0), .started, .req_valid, .req_ready(gold_req_ready), .req_addr, .req_tag,
    .ctl_req_valid(gold_ctl_req_valid), .ctl_req_ready, .ctl_req_addr(gold_ctl_req_addr),
    .ctl_req_tag(gold_ctl_req_tag));
  gate u_gate (.clk, .rst, .scan_en(1'b0), .started, .req_valid, .req_ready(gate_req_ready), .req_addr, .req_tag,
    .ctl_req_valid(gate_ctl_req_valid), .ctl_req_ready, .ctl_req_addr(gate_ctl_req_addr),
    .ctl_req_tag(gate_ctl_req_tag));

  // the outputs agree in every cycle from the first release of reset on
  always @* if (checking || !rst) assert({gold_req_ready, gold_ctl_req_valid, gold_ctl_req_addr, gold_ctl_req_tag}
                                         == {gate_req_ready, gate_ctl_req_valid, gate_ctl_req_addr, gate_ctl_req_tag});

  // the assumptions leave room for traffic: a request goes through after a release of reset
  always @* cover(checking && gold_ctl_req_valid && ctl_req_ready && gold_ctl_req_addr != 26'd0);
endmodule
