// own model of the kit clock gate for the project simulators, from its Liberty function
// (latch_posedge_precontrol: the latch is open while CLK is low). The threshold flavours share
// the function; the ECO stage moves some gates from the low to the super-low threshold.
`timescale 1ns/1ps

`define SVU_ICG_MODEL(name) \
module name ( \
  input  CLK, \
  input  ENA, \
  input  SE, \
  output GCLK \
); \
  reg enable_latched; \
  always @(CLK or ENA or SE) begin \
    if (!CLK) begin \
      enable_latched = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latched; \
endmodule

`SVU_ICG_MODEL(ICGx2_ASAP7_75t_R)
`SVU_ICG_MODEL(ICGx2_ASAP7_75t_L)
`SVU_ICG_MODEL(ICGx2_ASAP7_75t_SL)

`undef SVU_ICG_MODEL
