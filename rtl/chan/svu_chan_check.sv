module svu_chan_check (
  input  logic             clk,
  input  logic             rst,
  input  logic             active,
  input  logic             pop_valid,
  input  logic [1:0][71:0] pop_words,
  output logic             check_valid,
  output logic [127:0]     check_data,
  output logic             check_poison,
  output logic [1:0]       corrected,
  output logic [1:0]       uncorrectable
);

  logic [1:0][63:0] lane_data;
  logic [1:0]       lane_corrected;
  logic [1:0]       lane_uncorrectable;
  logic [127:0]     beat;
  logic             keep;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    svu_secded_decode u_decode (
      .word          (pop_words[l]),
      .data          (lane_data[l]),
      .corrected     (lane_corrected[l]),
      .uncorrectable (lane_uncorrectable[l])
    );
  end

  // byte interleave, lane 0 on even beat bytes
  for (genvar t = 0; t < 8; t++) begin : g_byte
    assign beat[16*t+7:16*t] = lane_data[0][8*t+7:8*t];
    assign beat[16*t+15:16*t+8] = lane_data[1][8*t+7:8*t];
  end

  assign keep = pop_valid & active;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_data <= '0;
      check_poison <= 1'b0;
      corrected <= '0;
      uncorrectable <= '0;
    end else begin
      check_valid <= keep;
      check_data <= beat;
      check_poison <= |lane_uncorrectable;
      corrected <= {2{keep}} & lane_corrected;
      uncorrectable <= {2{keep}} & lane_uncorrectable;
    end
  end

endmodule
