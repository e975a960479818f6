module svu_core_regs (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic [3:0][1:0] stat_overflow,
  input  logic [3:0]      stat_underflow,
  input  logic [3:0][3:0] stat_peak0,
  input  logic [3:0][3:0] stat_peak1,
  input  logic [3:0][1:0] stat_corr,
  input  logic [3:0][1:0] stat_uncorr,
  input  logic [3:0]      stat_untagged,
  input  logic [3:0]      stat_tag_lost,

  output logic            core_up,
  output logic            core_ready,

  input  logic            reg_req,
  input  logic [4:0]      reg_addr,
  output logic            reg_ack,
  output logic [31:0]     reg_data
);

  // ready in the 16th cycle after the reset, inside the 32 allowed with the synchronizer delay
  localparam logic [3:0] READY_LAST = 4'd15;

  logic [3:0]            ready_count;
  logic [3:0][1:0]       overflow;
  logic [3:0]            underflow;
  logic [3:0][1:0][3:0]  peak;
  logic [3:0][1:0][3:0]  peak_in;
  logic [3:0][1:0]       corr_pulse;
  logic [3:0][1:0]       uncorr_pulse;
  logic [3:0]            untagged_pulse;
  logic [3:0]            tag_lost_pulse;
  logic [3:0][15:0]      corr_count;
  logic [3:0][15:0]      uncorr_count;
  logic [3:0][15:0]      untagged_count;
  logic [3:0][15:0]      tag_lost_count;
  logic                  req_seen;
  logic [1:0]            channel;
  logic [31:0]           read_value;
  logic                  data_load;
  logic                  data_clk;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, step};
    saturating_add = sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // core up and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      core_up <= 1'b0;
      core_ready <= 1'b0;
      ready_count <= '0;
    end else begin
      core_up <= 1'b1;
      if (~core_ready) begin
        ready_count <= ready_count + 4'd1;
        core_ready <= ready_count == READY_LAST;
      end
    end
  end

  // sticky flags and peaks
  for (genvar c = 0; c < 4; c++) begin : g_peak
    assign peak_in[c] = {stat_peak1[c], stat_peak0[c]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= '0;
      underflow <= '0;
      peak <= '0;
    end else begin
      overflow <= overflow | stat_overflow;
      underflow <= underflow | stat_underflow;
      peak <= peak_in;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_pulse <= '0;
      uncorr_pulse <= '0;
      untagged_pulse <= '0;
      tag_lost_pulse <= '0;
    end else begin
      corr_pulse <= stat_corr;
      uncorr_pulse <= stat_uncorr;
      untagged_pulse <= stat_untagged;
      tag_lost_pulse <= stat_tag_lost;
    end
  end

  // each counter moves only on a pulse, so it loads through its own clock gate
  for (genvar c = 0; c < 4; c++) begin : g_count
    logic corr_load;
    logic corr_clk;
    logic uncorr_load;
    logic uncorr_clk;
    logic untagged_load;
    logic untagged_clk;
    logic tag_lost_load;
    logic tag_lost_clk;

    assign corr_load = rst || (corr_pulse[c] != '0);
    assign uncorr_load = rst || (uncorr_pulse[c] != '0);
    assign untagged_load = rst || untagged_pulse[c];
    assign tag_lost_load = rst || tag_lost_pulse[c];

    svu_clk_gate u_corr_gate (
      .clk         (clk),
      .enable      (corr_load),
      .test_enable (scan_en),
      .gated_clk   (corr_clk)
    );

    svu_clk_gate u_uncorr_gate (
      .clk         (clk),
      .enable      (uncorr_load),
      .test_enable (scan_en),
      .gated_clk   (uncorr_clk)
    );

    svu_clk_gate u_untagged_gate (
      .clk         (clk),
      .enable      (untagged_load),
      .test_enable (scan_en),
      .gated_clk   (untagged_clk)
    );

    svu_clk_gate u_tag_lost_gate (
      .clk         (clk),
      .enable      (tag_lost_load),
      .test_enable (scan_en),
      .gated_clk   (tag_lost_clk)
    );

    always_ff @(posedge corr_clk) begin
      if (rst) begin
        corr_count[c] <= '0;
      end else begin
        corr_count[c] <= saturating_add(corr_count[c], {1'b0, corr_pulse[c][0]} + {1'b0, corr_pulse[c][1]});
      end
    end

    always_ff @(posedge uncorr_clk) begin
      if (rst) begin
        uncorr_count[c] <= '0;
      end else begin
        uncorr_count[c] <= saturating_add(uncorr_count[c], {1'b0, uncorr_pulse[c][0]} + {1'b0, uncorr_pulse[c][1]});
      end
    end

    always_ff @(posedge untagged_clk) begin
      if (rst) begin
        untagged_count[c] <= '0;
      end else begin
        untagged_count[c] <= saturating_add(untagged_count[c], {1'b0, untagged_pulse[c]});
      end
    end

    always_ff @(posedge tag_lost_clk) begin
      if (rst) begin
        tag_lost_count[c] <= '0;
      end else begin
        tag_lost_count[c] <= saturating_add(tag_lost_count[c], {1'b0, tag_lost_pulse[c]});
      end
    end
  end

  // register read for the apb side
  assign channel = reg_addr[1:0];

  always_comb begin
    case (reg_addr)
      5'd1: read_value = {15'd0, core_ready, 4'd0, underflow, overflow};
      5'd2: read_value = peak;
      5'd4, 5'd5, 5'd6, 5'd7: read_value = {16'd0, corr_count[channel]};
      5'd8, 5'd9, 5'd10, 5'd11: read_value = {16'd0, uncorr_count[channel]};
      5'd12, 5'd13, 5'd14, 5'd15: read_value = {16'd0, untagged_count[channel]};
      5'd16, 5'd17, 5'd18, 5'd19: read_value = {16'd0, tag_lost_count[channel]};
      default: read_value = '0;
    endcase
  end

  // responder, data held while acknowledged
  svu_sync2 #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .rst(rst),
    .d(reg_req),
    .q(req_seen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= req_seen;
    end
  end

  assign data_load = req_seen & ~reg_ack;

  svu_clk_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    reg_data <= read_value;
  end

endmodule
