module svu_fill_state (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   slot_alloc_valid,
  input  logic [6:0]             slot_alloc,

  input  logic [3:0][7:0]        write_high,
  input  logic [3:0][15:0]       write_low,
  input  logic [3:0]             write_line,
  input  logic [3:0]             write_poison,

  output logic [127:0][3:0][2:0] fill_count,
  output logic [127:0][3:0]      fill_poison
);

  // one-hot slot decode
  logic [15:0]       alloc_low;
  logic [7:0]        alloc_high;
  logic [127:0]      clear;
  logic [3:0][127:0] hit;

  // the valid selects rather than shifts, so that an unknown slot number leaves no gate
  // enable unknown in four-state simulation
  assign alloc_low = 16'(1) << slot_alloc[3:0];
  assign alloc_high = slot_alloc_valid ? 8'(1) << slot_alloc[6:4] : 8'd0;

  for (genvar s = 0; s < 128; s++) begin : g_decode
    assign clear[s] = alloc_high[s / 16] & alloc_low[s % 16];
    for (genvar p = 0; p < 4; p++) begin : g_pair
      assign hit[p][s] = write_high[p][s / 16] & write_low[p][s % 16];
    end
  end

  // count and poison per slot and pair, one clock gate a slot. Up to four channels write
  // pairs of one slot in a cycle, so each pair keeps its own write select behind the gate
  for (genvar s = 0; s < 128; s++) begin : g_slot
    logic slot_load;
    logic slot_clk;

    assign slot_load = rst || clear[s] || hit[0][s] || hit[1][s] || hit[2][s] || hit[3][s];

    svu_clk_gate u_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    for (genvar p = 0; p < 4; p++) begin : g_pair
      always_ff @(posedge slot_clk) begin
        if (rst || clear[s]) begin
          fill_count[s][p] <= '0;
          fill_poison[s][p] <= 1'b0;
        end else if (hit[p][s]) begin
          fill_count[s][p] <= write_line[p] ? 3'd4 : fill_count[s][p] + 3'd1;
          fill_poison[s][p] <= fill_poison[s][p] | write_poison[p];
        end
      end

      // a line pair is written once, and a pair holds four lanes
      fill_order: assert property (@(posedge clk) disable iff (rst)
        !(hit[p][s] && (write_line[p] ? fill_count[s][p] != 3'd0 : fill_count[s][p] == 3'd4)));
    end
  end

  // the planner allocates only slots without pending writes
  alloc_write: assert property (@(posedge clk) disable iff (rst)
    !(|(clear & (hit[0] | hit[1] | hit[2] | hit[3]))));

endmodule
