`timescale 1ns/1ps

module svu_xprop_channel
  import svu_xprop_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rd_clk0,
  input  logic        rd_clk1,

  input  logic        ctl_req_valid,
  output logic        ctl_req_ready,
  input  logic [25:0] ctl_req_addr,
  input  logic [6:0]  ctl_req_tag,
  output logic        ctl_tag_valid,
  output logic [6:0]  ctl_tag,

  output logic        phy0_valid,
  output logic [63:0] phy0_dq,
  output logic [7:0]  phy0_ecc,
  output logic        phy1_valid,
  output logic [63:0] phy1_dq,
  output logic [7:0]  phy1_ecc,

  output int          lines_returned
);

  // accepted reads
  logic [25:0] read_address [16];
  logic [6:0]  read_tag [16];
  int          accepted;
  int          started;

  // beats handed to the lanes, the same four on each
  logic [63:0] lane_data [2][64];
  int          beats_queued;
  int          beats_sent [2];

  typedef enum logic [1:0] {
    IDLE,
    POSTED,
    SENDING
  } state_e;

  state_e      state;
  int          wait_cycles;
  logic [27:0] line;

  // one line at a time, its tag posted a cycle before its beats go to the lanes
  assign ctl_req_ready = core_rst_n && (accepted - started < 16);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      accepted <= 0;
      started <= 0;
      beats_queued <= 0;
      lines_returned <= 0;
      state <= IDLE;
      wait_cycles <= 0;
      ctl_tag_valid <= 1'b0;
      ctl_tag <= 'x;
    end else begin
      if (ctl_req_valid && ctl_req_ready) begin
        read_address[accepted % 16] <= ctl_req_addr;
        read_tag[accepted % 16] <= ctl_req_tag;
        accepted <= accepted + 1;
      end
      ctl_tag_valid <= 1'b0;
      ctl_tag <= 'x;
      case (state)
        IDLE: begin
          if (accepted > started && wait_cycles >= 6) begin
            ctl_tag_valid <= 1'b1;
            ctl_tag <= read_tag[started % 16];
            line <= channel_line(CHANNEL, read_address[started % 16]);
            state <= POSTED;
          end
          wait_cycles <= (accepted > started) ? wait_cycles + 1 : 0;
        end
        POSTED: begin
          for (int beat = 0; beat < 4; beat++) begin
            lane_data[0][(beats_queued + beat) % 64] <= lane_word(line, beat, 0);
            lane_data[1][(beats_queued + beat) % 64] <= lane_word(line, beat, 1);
          end
          beats_queued <= beats_queued + 4;
          started <= started + 1;
          state <= SENDING;
        end
        default: begin
          if (beats_sent[0] == beats_queued && beats_sent[1] == beats_queued) begin
            lines_returned <= lines_returned + 1;
            wait_cycles <= 0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // each lane holds its pins from SETUP_PS before its capture edge to HOLD_PS after,
  // and leaves them unknown for the rest of the period
  logic [1:0]       rd_clk;
  logic [1:0]       valid;
  logic [1:0][63:0] dq;
  logic [1:0][7:0]  ecc;

  assign rd_clk = {rd_clk1, rd_clk0};
  assign phy0_valid = valid[0];
  assign phy0_dq = dq[0];
  assign phy0_ecc = ecc[0];
  assign phy1_valid = valid[1];
  assign phy1_dq = dq[1];
  assign phy1_ecc = ecc[1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    initial begin
      valid[lane] = 1'bx;
      dq[lane] = 'x;
      ecc[lane] = 'x;
      beats_sent[lane] = 0;
      forever begin
        @(posedge rd_clk[lane]);
        #(real'(HOLD_PS) / 1000.0);
        valid[lane] = 1'bx;
        dq[lane] = 'x;
        ecc[lane] = 'x;
        #(real'(PERIOD_PS - HOLD_PS - SETUP_PS) / 1000.0);
        if (!core_rst_n) begin
          beats_sent[lane] = 0;
          valid[lane] = 1'b0;
        end else if (beats_sent[lane] < beats_queued) begin
          valid[lane] = 1'b1;
          dq[lane] = lane_data[lane][beats_sent[lane] % 64];
          ecc[lane] = check_bits(lane_data[lane][beats_sent[lane] % 64]);
          beats_sent[lane] = beats_sent[lane] + 1;
        end else begin
          valid[lane] = 1'b0;
        end
      end
    end
  end

endmodule
