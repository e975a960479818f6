`timescale 1ns/1ps

// bound into the planner, so that a run can report how many line-buffer slots its records held at once
module svu_slot_probe (
  input logic         clk,
  input logic         rst,
  input logic         slot_alloc_valid,
  input logic [6:0]   slot_alloc,
  input logic [127:0] slot_free
);

  logic [127:0] in_use;
  int           peak;
  int           highest;
  longint       allocations;

  initial begin
    in_use = '0;
    peak = 0;
    highest = -1;
    allocations = 0;
  end

  // a slot counts from the cycle that slot_alloc names it until the view's release reaches the planner
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      in_use = '0;
    end else begin
      in_use = in_use & ~slot_free;
      if (slot_alloc_valid === 1'b1) begin
        in_use[slot_alloc] = 1'b1;
        allocations++;
        highest = (int'(slot_alloc) > highest) ? int'(slot_alloc) : highest;
      end
      peak = ($countones(in_use) > peak) ? $countones(in_use) : peak;
    end
  end

  final begin
    $display("slot probe: %0d allocations, %0d slots in use at most, highest slot %0d", allocations, peak, highest);
    $display("FIGURE slots_in_use_peak %0d", peak);
    $display("FIGURE slot_highest %0d", highest);
  end

endmodule

bind svu_planner svu_slot_probe u_slot_probe (.*);
