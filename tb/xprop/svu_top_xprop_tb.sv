`timescale 1ns/1ps

module svu_top_xprop_tb;
  import svu_xprop_pkg::*;

  localparam int CORE_RESET_CYCLES = 256;
  localparam int APB_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int TIMEOUT_CYCLES = 3000;
  localparam int PITCH_LOG2 = 8;

  // clocks, every read clock at its own phase
  logic           core_clk;
  logic           apb_clk;
  logic           scan_clk;
  logic [3:0][1:0] rd_clk;

  initial begin
    core_clk = 1'b0;
    forever begin
      #0.469 core_clk = 1'b1;
      #0.468 core_clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    forever begin
      #5 apb_clk = ~apb_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5 scan_clk = ~scan_clk;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_rd_clk
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      initial begin
        rd_clk[channel][lane] = 1'b0;
        #(real'((211 * (2 * channel + lane) + 97) % PERIOD_PS) / 1000.0);
        forever begin
          #0.469 rd_clk[channel][lane] = 1'b1;
          #0.468 rd_clk[channel][lane] = 1'b0;
        end
      end
    end
  end

  // top
  logic                  core_rst_n;
  logic                  apb_rst_n;
  logic [15:0]           scan_in;
  logic [15:0]           scan_out;
  logic                  axi_arvalid;
  logic                  axi_arready;
  logic [5:0]            axi_arid;
  logic [39:0]           axi_araddr;
  logic [7:0]            axi_arlen;
  logic [2:0]            axi_arsize;
  logic [1:0]            axi_arburst;
  logic                  axi_rvalid;
  logic                  axi_rready;
  logic [255:0]          axi_rdata;
  logic [5:0]            axi_rid;
  logic [1:0]            axi_rresp;
  logic                  axi_rlast;
  logic                  apb_psel;
  logic                  apb_penable;
  logic                  apb_pwrite;
  logic [11:0]           apb_paddr;
  logic [31:0]           apb_pwdata;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic [3:0][1:0]       phy_valid;
  logic [3:0][1:0][63:0] phy_dq;
  logic [3:0][1:0][7:0]  phy_ecc;
  logic [3:0]            ctl_req_valid;
  logic [3:0]            ctl_req_ready;
  logic [3:0][25:0]      ctl_req_addr;
  logic [3:0][6:0]       ctl_req_tag;
  logic [3:0]            ctl_tag_valid;
  logic [3:0][6:0]       ctl_tag;
  int                    lines_returned [4];

  svu_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .scan_clk(scan_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ch0_rd_clk0(rd_clk[0][0]),
    .ch0_rd_clk1(rd_clk[0][1]),
    .ch0_phy0_valid(phy_valid[0][0]),
    .ch0_phy0_dq(phy_dq[0][0]),
    .ch0_phy0_ecc(phy_ecc[0][0]),
    .ch0_phy1_valid(phy_valid[0][1]),
    .ch0_phy1_dq(phy_dq[0][1]),
    .ch0_phy1_ecc(phy_ecc[0][1]),
    .ch0_ctl_req_valid(ctl_req_valid[0]),
    .ch0_ctl_req_ready(ctl_req_ready[0]),
    .ch0_ctl_req_addr(ctl_req_addr[0]),
    .ch0_ctl_req_tag(ctl_req_tag[0]),
    .ch0_ctl_tag_valid(ctl_tag_valid[0]),
    .ch0_ctl_tag(ctl_tag[0]),
    .ch1_rd_clk0(rd_clk[1][0]),
    .ch1_rd_clk1(rd_clk[1][1]),
    .ch1_phy0_valid(phy_valid[1][0]),
    .ch1_phy0_dq(phy_dq[1][0]),
    .ch1_phy0_ecc(phy_ecc[1][0]),
    .ch1_phy1_valid(phy_valid[1][1]),
    .ch1_phy1_dq(phy_dq[1][1]),
    .ch1_phy1_ecc(phy_ecc[1][1]),
    .ch1_ctl_req_valid(ctl_req_valid[1]),
    .ch1_ctl_req_ready(ctl_req_ready[1]),
    .ch1_ctl_req_addr(ctl_req_addr[1]),
    .ch1_ctl_req_tag(ctl_req_tag[1]),
    .ch1_ctl_tag_valid(ctl_tag_valid[1]),
    .ch1_ctl_tag(ctl_tag[1]),
    .ch2_rd_clk0(rd_clk[2][0]),
    .ch2_rd_clk1(rd_clk[2][1]),
    .ch2_phy0_valid(phy_valid[2][0]),
    .ch2_phy0_dq(phy_dq[2][0]),
    .ch2_phy0_ecc(phy_ecc[2][0]),
    .ch2_phy1_valid(phy_valid[2][1]),
    .ch2_phy1_dq(phy_dq[2][1]),
    .ch2_phy1_ecc(phy_ecc[2][1]),
    .ch2_ctl_req_valid(ctl_req_valid[2]),
    .ch2_ctl_req_ready(ctl_req_ready[2]),
    .ch2_ctl_req_addr(ctl_req_addr[2]),
    .ch2_ctl_req_tag(ctl_req_tag[2]),
    .ch2_ctl_tag_valid(ctl_tag_valid[2]),
    .ch2_ctl_tag(ctl_tag[2]),
    .ch3_rd_clk0(rd_clk[3][0]),
    .ch3_rd_clk1(rd_clk[3][1]),
    .ch3_phy0_valid(phy_valid[3][0]),
    .ch3_phy0_dq(phy_dq[3][0]),
    .ch3_phy0_ecc(phy_ecc[3][0]),
    .ch3_phy1_valid(phy_valid[3][1]),
    .ch3_phy1_dq(phy_dq[3][1]),
    .ch3_phy1_ecc(phy_ecc[3][1]),
    .ch3_ctl_req_valid(ctl_req_valid[3]),
    .ch3_ctl_req_ready(ctl_req_ready[3]),
    .ch3_ctl_req_addr(ctl_req_addr[3]),
    .ch3_ctl_req_tag(ctl_req_tag[3]),
    .ch3_ctl_tag_valid(ctl_tag_valid[3]),
    .ch3_ctl_tag(ctl_tag[3])
  );

  // controllers and PHYs
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    svu_xprop_channel #(
      .CHANNEL(channel)
    ) u_channel (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .rd_clk0(rd_clk[channel][0]),
      .rd_clk1(rd_clk[channel][1]),
      .ctl_req_valid(ctl_req_valid[channel]),
      .ctl_req_ready(ctl_req_ready[channel]),
      .ctl_req_addr(ctl_req_addr[channel]),
      .ctl_req_tag(ctl_req_tag[channel]),
      .ctl_tag_valid(ctl_tag_valid[channel]),
      .ctl_tag(ctl_tag[channel]),
      .phy0_valid(phy_valid[channel][0]),
      .phy0_dq(phy_dq[channel][0]),
      .phy0_ecc(phy_ecc[channel][0]),
      .phy1_valid(phy_valid[channel][1]),
      .phy1_dq(phy_dq[channel][1]),
      .phy1_ecc(phy_ecc[channel][1]),
      .lines_returned(lines_returned[channel])
    );
  end

  // core cycles and the first unknown output
  int   cycle;
  int   release_cycle;
  logic core_checking;
  logic apb_checking;
  logic failed;
  int   beats;
  int   bursts;
  int   error_beats;

  // every clock gate, found by its cell through the elaborated hierarchy
  int   gates;

  initial begin
    gates = $xprop_gates_watch("ICGx2_ASAP7_75t_L", "GCLK");
    cycle = 0;
    release_cycle = 0;
    core_checking = 1'b0;
    apb_checking = 1'b0;
    failed = 1'b0;
    beats = 0;
    bursts = 0;
    error_beats = 0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
      beats <= beats + 1;
      if (axi_rlast === 1'b1) begin
        bursts <= bursts + 1;
      end
      if (axi_rresp !== 2'd0) begin
        error_beats <= error_beats + 1;
      end
    end
  end

  task automatic expect_known(input string name, input logic unknown);
    if (unknown && !failed) begin
      failed = 1'b1;
      $display("XPROP FAIL svu_top: %s unknown at %0.3f ns, core cycle %0d (%0d after reset)",
               name, $realtime, cycle, cycle - release_cycle);
    end
  endtask

  // apb outputs from the end of apb_rst_n, the rest from the end of core_rst_n
  always @(negedge core_clk) begin
    if (apb_checking) begin
      expect_known("apb_pready", $isunknown(apb_pready));
      expect_known("apb_pslverr", $isunknown(apb_pslverr));
      expect_known("apb_prdata", apb_psel && apb_penable && !apb_pwrite && apb_pready && $isunknown(apb_prdata));
    end
    if (core_checking) begin
      expect_known("clock gate output", $xprop_gates_unknown() != 0);
      expect_known("axi_arready", $isunknown(axi_arready));
      expect_known("axi_rvalid", $isunknown(axi_rvalid));
      expect_known("axi_rresp", $isunknown(axi_rresp));
      expect_known("axi_rlast", $isunknown(axi_rlast));
      expect_known("ch0_ctl_req_valid", $isunknown(ctl_req_valid[0]));
      expect_known("ch1_ctl_req_valid", $isunknown(ctl_req_valid[1]));
      expect_known("ch2_ctl_req_valid", $isunknown(ctl_req_valid[2]));
      expect_known("ch3_ctl_req_valid", $isunknown(ctl_req_valid[3]));
      expect_known("ch0_ctl_req_addr", ctl_req_valid[0] && $isunknown(ctl_req_addr[0]));
      expect_known("ch0_ctl_req_tag", ctl_req_valid[0] && $isunknown(ctl_req_tag[0]));
      expect_known("ch1_ctl_req_addr", ctl_req_valid[1] && $isunknown(ctl_req_addr[1]));
      expect_known("ch1_ctl_req_tag", ctl_req_valid[1] && $isunknown(ctl_req_tag[1]));
      expect_known("ch2_ctl_req_addr", ctl_req_valid[2] && $isunknown(ctl_req_addr[2]));
      expect_known("ch2_ctl_req_tag", ctl_req_valid[2] && $isunknown(ctl_req_tag[2]));
      expect_known("ch3_ctl_req_addr", ctl_req_valid[3] && $isunknown(ctl_req_addr[3]));
      expect_known("ch3_ctl_req_tag", ctl_req_valid[3] && $isunknown(ctl_req_tag[3]));
      expect_known("scan_out", $isunknown(scan_out));
      expect_known("axi_rid", axi_rvalid && $isunknown(axi_rid));
      expect_known("axi_rdata", axi_rvalid && $isunknown(axi_rdata));
    end
    if (failed) begin
      $finish;
    end
  end

  // apb, payloads unknown outside a transfer
  task automatic apb_idle();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'bx;
    apb_paddr <= 'x;
    apb_pwdata <= 'x;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 'x;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1) begin
      @(posedge apb_clk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_idle();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      $display("XPROP FAIL svu_top: APB write of 0x%03h completed with pslverr %b", address, error);
      $finish;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 'x, data, error);
    if (error !== 1'b0) begin
      $display("XPROP FAIL svu_top: APB read of 0x%03h completed with pslverr %b", address, error);
      $finish;
    end
  endtask

  task automatic program_region(input int region, input logic gather);
    logic [11:0] base;
    base = 12'h100 + 12'(64 * region);
    apb_write(base + 12'h04, 32'(NUM_ROWS));
    apb_write(base + 12'h08, 32'(NUM_COLS));
    apb_write(base + 12'h0c, 32'(PTR_BASE));
    apb_write(base + 12'h10, 32'(IDX_BASE));
    apb_write(base + 12'h14, 32'(VAL_BASE));
    apb_write(base + 12'h18, 32'(X_BASE));
    apb_write(base, {20'd0, 4'(PITCH_LOG2), 6'd0, gather, 1'b1});
  endtask

  // host AR channel, payload unknown while arvalid is low
  task automatic axi_idle();
    axi_arvalid <= 1'b0;
    axi_arid <= 'x;
    axi_araddr <= 'x;
    axi_arlen <= 'x;
    axi_arsize <= 'x;
    axi_arburst <= 'x;
  endtask

  task automatic axi_read(input int id, input int region, input int row, input int beat, input int length,
                          input logic [2:0] size);
    axi_arvalid <= 1'b1;
    axi_arid <= 6'(id);
    axi_araddr <= {2'(region), 38'(row) << PITCH_LOG2 | 38'(32 * beat)};
    axi_arlen <= 8'(length - 1);
    axi_arsize <= size;
    axi_arburst <= 2'd1;
    @(posedge core_clk);
    while (axi_arready !== 1'b1) begin
      @(posedge core_clk);
    end
    axi_idle();
  endtask

  always @(posedge core_clk) begin
    axi_rready <= (cycle % 3 != 0);
  end

  // resets at their minimum length, apb programming while the core is still in reset,
  // then a burst of reads of every kind
  logic [31:0] register;
  int          expected_beats;
  int          expected_bursts;

  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_in = 'x;
    apb_idle();
    axi_idle();
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
        apb_checking = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        release_cycle = cycle;
        core_checking = 1'b1;
        void'($xprop_gates_arm());
      end
    join_any

    apb_read(12'h000, register);
    if (register !== 32'h53560100) begin
      $display("XPROP FAIL svu_top: ID reads 0x%08h", register);
      $finish;
    end
    program_region(0, 1'b0);
    program_region(1, 1'b1);
    wait (core_checking === 1'b1);

    expected_beats = 0;
    expected_bursts = 0;
    fork
      begin
        // dense row, gather row, disabled region, wrong size, row past the end, burst across two rows
        @(posedge core_clk);
        axi_read(1, 0, 3, 0, 8, 3'd5);
        axi_read(2, 1, 5, 0, 1, 3'd5);
        axi_read(3, 2, 0, 0, 2, 3'd5);
        axi_read(4, 0, 7, 0, 1, 3'd4);
        axi_read(5, 0, 100, 0, 2, 3'd5);
        axi_read(6, 0, 10, 6, 4, 3'd5);
      end
      begin
        apb_read(12'h004, register);
      end
    join
    expected_beats = 8 + 1 + 2 + 1 + 2 + 4;
    expected_bursts = 6;

    while (beats < expected_beats && cycle - release_cycle < TIMEOUT_CYCLES) begin
      @(posedge core_clk);
    end
    repeat (IDLE_CYCLES) @(posedge core_clk);
    apb_read(12'h004, register);
    @(negedge core_clk);
    if (gates <= 0) begin
      $display("XPROP FAIL svu_top: %0s", (gates == 0) ? "no clock gate found" : "a clock gate has no GCLK");
    end else if (beats != expected_beats || bursts != expected_bursts || error_beats != 3) begin
      $display("XPROP FAIL svu_top: traffic, %0d of %0d R beats, %0d of %0d bursts, %0d of 3 SLVERR beats",
               beats, expected_beats, bursts, expected_bursts, error_beats);
    end else if (register[16] !== 1'b1) begin
      $display("XPROP FAIL svu_top: STATUS reads 0x%08h, core not ready", register);
    end else begin
      $display("XPROP PASS svu_top: %0d core cycles after reset, %0d R beats in %0d bursts, %0d lines returned, every control output and all %0d clock gate outputs known",
               cycle - release_cycle, beats, bursts,
               lines_returned[0] + lines_returned[1] + lines_returned[2] + lines_returned[3], gates);
    end
    $finish;
  end

endmodule
