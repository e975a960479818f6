// techmap rule for the mutant proofs on one clock: after formalff -declockgate, the only latches left
// are those of the kit clock gates, each now feeding a register's enable. The latch is open while the
// clock is low, so at the rising edge that samples the enable it passes its input: in a model with one
// step per clock cycle it is a wire
(* techmap_celltype = "$dlatch" *)
module latch_open #(parameter WIDTH = 1, parameter EN_POLARITY = 1) (
  input  [WIDTH-1:0] D,
  input              EN,
  output [WIDTH-1:0] Q
);
  assign Q = D;
endmodule
