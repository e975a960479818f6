# closure pass, top draw 2, row 8: u_chan0 lane 0's opened stuck at 1 (svu_chan_lane_read), judged
# unobservable at the top's ports by reading ("no request reaches the partition before core_ready, 16
# cycles after reset"). At the partition's own ports it shows: req_ready may rise a cycle early. Miter
# of svu_chan against its mutant, with the top's side of the partition as assumptions and req_ready
# compared where the top reads it; the rest of the top does not see opened.
# mutant: tests/cases/mutant_chan_opened_stuck.sed rtl/chan/svu_chan_lane_read.sv
# expect: pass

[tasks]
proof
reach

[options]
multiclock on
proof: mode prove
proof: depth 60
proof: timeout 480
reach: mode cover
reach: depth 48

[engines]
proof: abc &get -n; &scorr; &put; pdr
reach: smtbmc yices

[script]
read_slang --top svu_chan svu_pkg.sv svu_clk_mux.sv svu_clk_gate.sv svu_rst_sync.sv svu_sync2.sv svu_gray_decode.sv svu_secded_decode.sv svu_chan_lane_write.sv svu_chan_lane_read.sv svu_chan_control.sv svu_chan_deskew.sv svu_chan_check.sv svu_chan_tag_match.sv svu_chan_request.sv svu_chan.sv icg_asap7.v
rename svu_chan gold
read_slang --top svu_chan svu_pkg.sv svu_clk_mux.sv svu_clk_gate.sv svu_rst_sync.sv svu_sync2.sv svu_gray_decode.sv svu_secded_decode.sv svu_chan_lane_write.sv gate/svu_chan_lane_read.sv svu_chan_control.sv svu_chan_deskew.sv svu_chan_check.sv svu_chan_tag_match.sv svu_chan_request.sv svu_chan.sv icg_asap7.v
rename svu_chan gate
read_verilog -formal -sv miter.sv
hierarchy -top miter
proc
flatten
connect -unset u_gate.g_lane[0].u_read.mutant_here
connect -set u_gate.g_lane[0].u_read.mutant_here 1'1
connect -unset u_gate.g_lane[1].u_read.mutant_here
connect -set u_gate.g_lane[1].u_read.mutant_here 1'0
write_rtlil controls.il
exec -expect-return 0 -- python3 equal_init.py --check-controls controls.il
setundef -zero
write_rtlil pre_init.il
exec -expect-return 0 -- python3 equal_init.py pre_init.il post_init.il --lockstep mutant_lockstep
design -reset
read_rtlil post_init.il
hierarchy -top miter
script multi_clock.ys

[files]
../../rtl/svu_pkg.sv
../../rtl/lib/svu_clk_mux.sv
../../rtl/lib/svu_clk_gate.sv
../../rtl/lib/svu_rst_sync.sv
../../rtl/lib/svu_sync2.sv
../../rtl/chan/svu_gray_decode.sv
../../rtl/chan/svu_secded_decode.sv
../../rtl/chan/svu_chan_lane_write.sv
../../rtl/chan/svu_chan_lane_read.sv
../../rtl/chan/svu_chan_control.sv
../../rtl/chan/svu_chan_deskew.sv
../../rtl/chan/svu_chan_check.sv
../../rtl/chan/svu_chan_tag_match.sv
../../rtl/chan/svu_chan_request.sv
../../rtl/chan/svu_chan.sv
../../sim/icg_asap7.v
gate/svu_chan_lane_read.sv ../../build/mutant-proofs/row08_opened_stuck/gate/svu_chan_lane_read.sv
equal_init.py
multi_clock.ys

[file miter.sv]
module miter (
  input logic         core_clk,
  input logic         rd_clk0,
  input logic         rd_clk1,
  input logic         core_rst_n_in,
  input logic         test_mode,
  input logic         scan_en,
  input logic         scan_clk,
  input logic [1:0]   scan_in,
  input logic         phy0_valid,
  input logic [63:0]  phy0_dq,
  input logic [7:0]   phy0_ecc,
  input logic         phy1_valid,
  input logic [63:0]  phy1_dq,
  input logic [7:0]   phy1_ecc,
  input logic         ctl_req_ready,
  input logic         ctl_tag_valid,
  input logic [6:0]   ctl_tag,
  input logic         req_valid,
  input logic [25:0]  req_addr,
  input logic [6:0]   req_tag
);
  (* keep *) wire mutant_init = $initstate;  // equal_init.py: both sides start from the same state
  (* keep *) wire mutant_lockstep;           // equal_init.py --lockstep: when the lemma is asserted

  // clocks are free inputs sampled at every step of the global clock (multiclock: clk2fflogic)
  reg core_q = 1'b0, rd0_q = 1'b0, rd1_q = 1'b0;
  always @($global_clock) begin
    core_q <= core_clk;
    rd0_q <= rd_clk0;
    rd1_q <= rd_clk1;
  end
  wire core_rise = core_clk && !core_q;
  wire rd0_rise = rd_clk0 && !rd0_q;
  wire rd1_rise = rd_clk1 && !rd1_q;

  // rising edges of each read clock and of core_clk counted against each other
  reg signed [3:0] drift0 = 4'sd0, drift1 = 4'sd0;
  always @($global_clock) begin
    drift0 <= drift0 + $signed({3'b0, rd0_rise}) - $signed({3'b0, core_rise});
    drift1 <= drift1 + $signed({3'b0, rd1_rise}) - $signed({3'b0, core_rise});
  end
  always @* assume(drift0 >= -4'sd1 && drift0 <= 4'sd1);  // rd_clk0 has core_clk's period, 0.937 ns (design json, interface)
  always @* assume(drift1 >= -4'sd1 && drift1 <= 4'sd1);  // rd_clk1 likewise: any phase, no drift

  // core_rst_n, low from power-up; at each assertion held until every clock has RESET_EDGES rising edges in it.
  // The specification holds it 256 core_clk cycles with every clock running (doc/interface.rst, Reset), so a
  // proof with fewer edges covers it
  localparam int RESET_EDGES = 4;
  reg       core_rst_n = 1'b0;
  reg [3:0] core_edges = 4'd0, rd0_edges = 4'd0, rd1_edges = 4'd0;
  wire      reset_done = core_edges >= 4'(RESET_EDGES) && rd0_edges >= 4'(RESET_EDGES) && rd1_edges >= 4'(RESET_EDGES);
  always @($global_clock) begin
    core_rst_n <= core_rst_n_in && (core_rst_n || reset_done);  // the reset rule below, built in
    core_edges <= core_rst_n ? 4'd0 : core_edges + 4'(core_rise && core_edges != 4'd15);
    rd0_edges <= core_rst_n ? 4'd0 : rd0_edges + 4'(rd0_rise && rd0_edges != 4'd15);
    rd1_edges <= core_rst_n ? 4'd0 : rd1_edges + 4'(rd1_rise && rd1_edges != 4'd15);
  end
  always @* if (!core_rst_n && !reset_done) assume(!core_rst_n_in);  // each reset lasts RESET_EDGES edges of every clock
  always @* assume(!test_mode);  // functional mode: scan is not part of the question (tied low below)
  always @* assume(!scan_en);    // likewise
  always @* assume(!scan_clk);   // likewise

  // core cycles since the first release of reset
  reg       checking = 1'b0;
  reg [5:0] since = 6'd0;
  always @($global_clock) begin
    if (core_rst_n) checking <= 1'b1;
    since <= !core_rst_n ? 6'd0 : since + 6'(core_rise && since != 6'd63);
  end
  // the top's side of the partition (rtl/top): the unit is ready (core_ready) in the 16th cycle after its own
  // synchronized reset, two core_clk edges after core_rst_n rises, and takes ARs only from then on, so no
  // request reaches the partition before; the controller returns and posts tags only for reads it accepted
  reg requested = 1'b0;
  always @($global_clock) if (!core_rst_n) requested <= 1'b0; else if (gold_ctl_req_valid && ctl_req_ready) requested <= 1'b1;
  always @* if (!core_rst_n || since < 6'd18) assume(!req_valid);  // no request before core_ready (svu_core_regs, svu_axi_sub)
  always @* if (!requested) assume(!ctl_tag_valid);                // tags only for accepted reads (controller contract)
  always @* if (!requested) assume(!phy0_valid && !phy1_valid);    // beats only for accepted reads; the PHY is idle after reset
  // lemma: once the unit is ready both sides hold the same state
  assign mutant_lockstep = core_rst_n && since >= 6'd18;

  logic         gold_ctl_req_valid, gate_ctl_req_valid, gold_req_ready, gate_req_ready, gold_ret_valid, gate_ret_valid;
  logic [25:0]  gold_ctl_req_addr, gate_ctl_req_addr;
  logic [6:0]   gold_ctl_req_tag, gate_ctl_req_tag, gold_ret_tag, gate_ret_tag;
  logic [1:0]   gold_ret_beat, gate_ret_beat, gold_stat_overflow, gate_stat_overflow;
  logic [127:0] gold_ret_data, gate_ret_data;
  logic         gold_ret_poison, gate_ret_poison, gold_stat_underflow, gate_stat_underflow;
  logic [3:0]   gold_stat_peak0, gate_stat_peak0, gold_stat_peak1, gate_stat_peak1;
  logic [1:0]   gold_stat_corr, gate_stat_corr, gold_stat_uncorr, gate_stat_uncorr, gold_scan_out, gate_scan_out;
  logic         gold_stat_untagged, gate_stat_untagged, gold_stat_tag_lost, gate_stat_tag_lost;

  gold u_gold (.core_clk, .core_rst_n, .rd_clk0, .rd_clk1, .scan_clk(1'b0), .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(2'b00), .scan_out(gold_scan_out), .phy0_valid, .phy0_dq, .phy0_ecc, .phy1_valid, .phy1_dq, .phy1_ecc,
    .ctl_req_valid(gold_ctl_req_valid), .ctl_req_ready, .ctl_req_addr(gold_ctl_req_addr), .ctl_req_tag(gold_ctl_req_tag),
    .ctl_tag_valid, .ctl_tag, .req_valid, .req_ready(gold_req_ready), .req_addr, .req_tag, .ret_valid(gold_ret_valid),
    .ret_tag(gold_ret_tag), .ret_beat(gold_ret_beat), .ret_data(gold_ret_data), .ret_poison(gold_ret_poison),
    .stat_overflow(gold_stat_overflow), .stat_underflow(gold_stat_underflow), .stat_peak0(gold_stat_peak0),
    .stat_peak1(gold_stat_peak1), .stat_corr(gold_stat_corr), .stat_uncorr(gold_stat_uncorr),
    .stat_untagged(gold_stat_untagged), .stat_tag_lost(gold_stat_tag_lost));
  gate u_gate (.core_clk, .core_rst_n, .rd_clk0, .rd_clk1, .scan_clk(1'b0), .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(2'b00), .scan_out(gate_scan_out), .phy0_valid, .phy0_dq, .phy0_ecc, .phy1_valid, .phy1_dq, .phy1_ecc,
    .ctl_req_valid(gate_ctl_req_valid), .ctl_req_ready, .ctl_req_addr(gate_ctl_req_addr), .ctl_req_tag(gate_ctl_req_tag),
    .ctl_tag_valid, .ctl_tag, .req_valid, .req_ready(gate_req_ready), .req_addr, .req_tag, .ret_valid(gate_ret_valid),
    .ret_tag(gate_ret_tag), .ret_beat(gate_ret_beat), .ret_data(gate_ret_data), .ret_poison(gate_ret_poison),
    .stat_overflow(gate_stat_overflow), .stat_underflow(gate_stat_underflow), .stat_peak0(gate_stat_peak0),
    .stat_peak1(gate_stat_peak1), .stat_corr(gate_stat_corr), .stat_uncorr(gate_stat_uncorr),
    .stat_untagged(gate_stat_untagged), .stat_tag_lost(gate_stat_tag_lost));

  // the top reads req_ready only with req_valid (svu_req_issue: pop = req_valid && req_ready); every other
  // output agrees in every step from the first release of reset on
  always @* if (checking || core_rst_n) assert({gold_ctl_req_valid, gold_ctl_req_addr, gold_ctl_req_tag, gold_ret_valid, gold_ret_tag, gold_ret_beat, gold_ret_data, gold_ret_poison, gold_stat_overflow, gold_stat_underflow, gold_stat_peak0, gold_stat_peak1, gold_stat_corr, gold_stat_uncorr, gold_stat_untagged, gold_stat_tag_lost, gold_scan_out}
                                          == {gate_ctl_req_valid, gate_ctl_req_addr, gate_ctl_req_tag, gate_ret_valid, gate_ret_tag, gate_ret_beat, gate_ret_data, gate_ret_poison, gate_stat_overflow, gate_stat_underflow, gate_stat_peak0, gate_stat_peak1, gate_stat_corr, gate_stat_uncorr, gate_stat_untagged, gate_stat_tag_lost, gate_scan_out});
  always @* if ((checking || core_rst_n) && req_valid) assert(gold_req_ready == gate_req_ready);

  // the assumptions leave room for traffic: the partition takes requests after a release of reset
  always @* cover(checking && gold_req_ready);
endmodule
