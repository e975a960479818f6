module svu_chan_deskew (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 active,
  input  logic [1:0]           empty,
  input  logic [1:0][71:0]     words,
  output logic                 pop,
  output logic                 pop_valid,
  output logic [1:0][71:0]     pop_words,
  output logic                 underflow
);

  logic       mismatch;
  logic [1:0] wait_count;
  logic       pop_load;
  logic       pop_clk;

  // pops wait for start-up, because for two cycles after reset the pointer synchronizers
  // read zero instead of the reset code and both lanes look non-empty
  assign pop = active & ~empty[0] & ~empty[1];

  // one lane empty while the other holds a beat
  assign mismatch = empty[0] ^ empty[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_valid <= 1'b0;
      wait_count <= '0;
      underflow <= 1'b0;
    end else begin
      pop_valid <= pop;

      if (!mismatch) begin
        wait_count <= '0;
      end else if (wait_count != 2'd2) begin
        wait_count <= wait_count + 2'd1;
      end

      if (mismatch && (wait_count == 2'd2)) begin
        underflow <= 1'b1;
      end
    end
  end

  // popped words, clocked through a gate that opens on a pop and in reset
  assign pop_load = rst | pop;

  svu_clk_gate u_pop_gate (
    .clk         (clk),
    .enable      (pop_load),
    .test_enable (scan_en),
    .gated_clk   (pop_clk)
  );

  always_ff @(posedge pop_clk) begin
    if (rst) begin
      pop_words <= '0;
    end else begin
      pop_words <= words;
    end
  end

endmodule
