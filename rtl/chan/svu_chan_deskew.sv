module svu_chan_deskew (
  input  logic                 clk,
  input  logic                 rst,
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

  // pops wait for start-up, because for two cycles after reset the pointer synchronizers
  // read zero instead of the reset code and both lanes look non-empty
  assign pop = active & ~empty[0] & ~empty[1];

  // one lane empty while the other holds a beat
  assign mismatch = empty[0] ^ empty[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_valid <= 1'b0;
      pop_words <= '0;
      wait_count <= '0;
      underflow <= 1'b0;
    end else begin
      pop_valid <= pop;

      if (pop) begin
        pop_words <= words;
      end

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

endmodule
