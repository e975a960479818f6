module svu_chan_control (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] opened,
  input  logic [1:0] overflow,
  input  logic       underflow,
  output logic       enable,
  output logic       started,
  output logic       active
);

  logic [2:0] startup;
  logic       fault;

  assign fault = |overflow | underflow;
  assign active = started & ~fault;

  // the write sides open eight cycles after reset, while the PHY is still idle,
  // and close for good on a fault
  always_ff @(posedge clk) begin
    if (rst) begin
      startup <= '0;
      enable <= 1'b0;
      started <= 1'b0;
    end else begin
      if (startup != 3'd7) begin
        startup <= startup + 3'd1;
      end

      enable <= (startup == 3'd7) & ~fault;

      if (&opened) begin
        started <= 1'b1;
      end
    end
  end

endmodule
