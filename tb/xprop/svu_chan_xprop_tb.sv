`timescale 1ns/1ps

module svu_chan_xprop_tb;
  import svu_xprop_pkg::*;

  localparam int RESET_CYCLES = 256;
  localparam int RUN_CYCLES = 400;
  localparam int NUM_READS = 6;

  // clocks, the read clocks at their own phases
  logic core_clk;
  logic rd_clk0;
  logic rd_clk1;
  logic scan_clk;

  initial begin
    core_clk = 1'b0;
    forever begin
      #0.469 core_clk = 1'b1;
      #0.468 core_clk = 1'b0;
    end
  end

  initial begin
    rd_clk0 = 1'b0;
    #0.213;
    forever begin
      #0.469 rd_clk0 = 1'b1;
      #0.468 rd_clk0 = 1'b0;
    end
  end

  initial begin
    rd_clk1 = 1'b0;
    #0.631;
    forever begin
      #0.469 rd_clk1 = 1'b1;
      #0.468 rd_clk1 = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5 scan_clk = ~scan_clk;
    end
  end

  // partition
  logic         core_rst_n;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         phy0_valid;
  logic [63:0]  phy0_dq;
  logic [7:0]   phy0_ecc;
  logic         phy1_valid;
  logic [63:0]  phy1_dq;
  logic [7:0]   phy1_ecc;
  logic         ctl_req_valid;
  logic         ctl_req_ready;
  logic [25:0]  ctl_req_addr;
  logic [6:0]   ctl_req_tag;
  logic         ctl_tag_valid;
  logic [6:0]   ctl_tag;
  logic         req_valid;
  logic         req_ready;
  logic [25:0]  req_addr;
  logic [6:0]   req_tag;
  logic         ret_valid;
  logic [6:0]   ret_tag;
  logic [1:0]   ret_beat;
  logic [127:0] ret_data;
  logic         ret_poison;
  logic [1:0]   stat_overflow;
  logic         stat_underflow;
  logic [3:0]   stat_peak0;
  logic [3:0]   stat_peak1;
  logic [1:0]   stat_corr;
  logic [1:0]   stat_uncorr;
  logic         stat_untagged;
  logic         stat_tag_lost;
  int           lines_returned;

  svu_chan dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd_clk0(rd_clk0),
    .rd_clk1(rd_clk1),
    .scan_clk(scan_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phy0_valid(phy0_valid),
    .phy0_dq(phy0_dq),
    .phy0_ecc(phy0_ecc),
    .phy1_valid(phy1_valid),
    .phy1_dq(phy1_dq),
    .phy1_ecc(phy1_ecc),
    .ctl_req_valid(ctl_req_valid),
    .ctl_req_ready(ctl_req_ready),
    .ctl_req_addr(ctl_req_addr),
    .ctl_req_tag(ctl_req_tag),
    .ctl_tag_valid(ctl_tag_valid),
    .ctl_tag(ctl_tag),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_tag(req_tag),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_beat(ret_beat),
    .ret_data(ret_data),
    .ret_poison(ret_poison),
    .stat_overflow(stat_overflow),
    .stat_underflow(stat_underflow),
    .stat_peak0(stat_peak0),
    .stat_peak1(stat_peak1),
    .stat_corr(stat_corr),
    .stat_uncorr(stat_uncorr),
    .stat_untagged(stat_untagged),
    .stat_tag_lost(stat_tag_lost)
  );

  svu_xprop_channel #(
    .CHANNEL(1)
  ) u_channel (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rd_clk0(rd_clk0),
    .rd_clk1(rd_clk1),
    .ctl_req_valid(ctl_req_valid),
    .ctl_req_ready(ctl_req_ready),
    .ctl_req_addr(ctl_req_addr),
    .ctl_req_tag(ctl_req_tag),
    .ctl_tag_valid(ctl_tag_valid),
    .ctl_tag(ctl_tag),
    .phy0_valid(phy0_valid),
    .phy0_dq(phy0_dq),
    .phy0_ecc(phy0_ecc),
    .phy1_valid(phy1_valid),
    .phy1_dq(phy1_dq),
    .phy1_ecc(phy1_ecc),
    .lines_returned(lines_returned)
  );

  // core cycles and the first unknown output
  int   cycle;
  int   release_cycle;
  logic checking;
  logic failed;
  int   beats;
  int   poisoned;

  // every clock gate, found by its cell through the elaborated hierarchy
  int   gates;

  initial begin
    gates = $xprop_gates_watch("ICGx2_ASAP7_75t_L", "GCLK");
    cycle = 0;
    release_cycle = 0;
    checking = 1'b0;
    failed = 1'b0;
    beats = 0;
    poisoned = 0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (ret_valid === 1'b1) begin
      beats <= beats + 1;
    end
    if (ret_valid === 1'b1 && ret_poison !== 1'b0) begin
      poisoned <= poisoned + 1;
    end
  end

  task automatic expect_known(input string name, input logic unknown);
    if (unknown && !failed) begin
      failed = 1'b1;
      $display("XPROP FAIL svu_chan: %s unknown at %0.3f ns, core cycle %0d (%0d after reset)",
               name, $realtime, cycle, cycle - release_cycle);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("clock gate output", $xprop_gates_unknown() != 0);
      expect_known("req_ready", $isunknown(req_ready));
      expect_known("ret_valid", $isunknown(ret_valid));
      expect_known("ctl_req_valid", $isunknown(ctl_req_valid));
      expect_known("stat_overflow", $isunknown(stat_overflow));
      expect_known("stat_underflow", $isunknown(stat_underflow));
      expect_known("stat_peak0", $isunknown(stat_peak0));
      expect_known("stat_peak1", $isunknown(stat_peak1));
      expect_known("stat_corr", $isunknown(stat_corr));
      expect_known("stat_uncorr", $isunknown(stat_uncorr));
      expect_known("stat_untagged", $isunknown(stat_untagged));
      expect_known("stat_tag_lost", $isunknown(stat_tag_lost));
      expect_known("scan_out", $isunknown(scan_out));
      expect_known("ret_tag", ret_valid && $isunknown(ret_tag));
      expect_known("ret_beat", ret_valid && $isunknown(ret_beat));
      expect_known("ret_data", ret_valid && $isunknown(ret_data));
      expect_known("ret_poison", ret_valid && $isunknown(ret_poison));
      expect_known("ctl_req_addr", ctl_req_valid && $isunknown(ctl_req_addr));
      expect_known("ctl_req_tag", ctl_req_valid && $isunknown(ctl_req_tag));
      if (failed) begin
        $finish;
      end
    end
  end

  // reset, then a burst of reads of channel 1's lines, with payloads unknown between requests
  initial begin
    core_rst_n = 1'b0;
    scan_in = 'x;
    req_valid = 1'b0;
    req_addr = 'x;
    req_tag = 'x;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    checking = 1'b1;
    void'($xprop_gates_arm());

    repeat (40) @(posedge core_clk);
    for (int read = 0; read < NUM_READS; read++) begin
      req_valid <= 1'b1;
      if (read % 2 == 0) begin
        req_addr <= 26'((PTR_BASE + 28'(4 * read)) >> 2);
      end else begin
        req_addr <= 26'((VAL_BASE + 28'(4 * read)) >> 2);
      end
      req_tag <= 7'(3 * read);
      @(posedge core_clk);
      while (req_ready !== 1'b1) begin
        @(posedge core_clk);
      end
      req_valid <= 1'b0;
      req_addr <= 'x;
      req_tag <= 'x;
      if (read % 2 == 1) begin
        repeat (3) @(posedge core_clk);
      end
    end

    while (cycle - release_cycle < RUN_CYCLES) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    if (gates <= 0) begin
      $display("XPROP FAIL svu_chan: %0s", (gates == 0) ? "no clock gate found" : "a clock gate has no GCLK");
    end else if (lines_returned != NUM_READS || beats != 4 * NUM_READS || poisoned != 0) begin
      $display("XPROP FAIL svu_chan: traffic, %0d of %0d lines returned by the controller, %0d of %0d beats on ret_valid, %0d poisoned",
               lines_returned, NUM_READS, beats, 4 * NUM_READS, poisoned);
    end else begin
      $display("XPROP PASS svu_chan: %0d core cycles after reset, %0d lines returned, every control output and all %0d clock gate outputs known",
               cycle - release_cycle, lines_returned, gates);
    end
    $finish;
  end

endmodule
