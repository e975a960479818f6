module svu_view_word_fifo #(
  parameter int LANE_W = 65,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [3:0]             write_lane,
  input  logic [3:0][LANE_W-1:0] write_data,
  input  logic                   write_close,

  output logic                   read_valid,
  output logic [3:0][LANE_W-1:0] read_data,
  input  logic                   read_pop
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][3:0][LANE_W-1:0] row;
  logic [PTR_W-1:0]                  write_ptr;
  logic [PTR_W-1:0]                  read_ptr;
  logic [COUNT_W-1:0]                  closed;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(DEPTH - 1)) begin
      advance = '0;
    end else begin
      advance = ptr + 1'b1;
    end
  endfunction

  assign read_valid = (closed != '0);
  assign read_data = row[read_ptr];

  // lanes of one row arrive over one or more cycles, in lane order, each lane of each
  // row through its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_row
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic lane_load;
      logic lane_clk;

      assign lane_load = write_lane[lane] && (write_ptr == PTR_W'(entry));

      svu_clk_gate u_gate (
        .clk         (clk),
        .enable      (lane_load),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        row[entry][lane] <= write_data[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      closed <= '0;
    end else begin
      if (write_close) begin
        write_ptr <= advance(write_ptr);
      end
      if (read_pop) begin
        read_ptr <= advance(read_ptr);
      end
      closed <= closed + COUNT_W'(write_close) - COUNT_W'(read_pop);
    end
  end

endmodule
