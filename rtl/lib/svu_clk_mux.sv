module svu_clk_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk
);

  assign clk = test_mode ? clk_scan : clk_func;

endmodule
