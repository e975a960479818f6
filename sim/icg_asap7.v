// own model of the kit clock gate for the project simulators, from its Liberty function
// (latch_posedge_precontrol: the latch is open while CLK is low)
`timescale 1ns/1ps

module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
