module svu_view_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [COUNT_W-1:0] count,

  output logic             pop_valid,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [PTR_W-1:0]            write_ptr;
  logic [PTR_W-1:0]            read_ptr;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(DEPTH - 1)) begin
      advance = '0;
    end else begin
      advance = ptr + 1'b1;
    end
  endfunction

  assign pop_valid = (count != '0);
  assign pop_data = entry[read_ptr];

  // entries of 16 bits or more load through a clock gate each
  if (WIDTH >= 16) begin : g_gated
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic entry_load;
      logic entry_clk;

      assign entry_load = push && (write_ptr == PTR_W'(i));

      svu_clk_gate u_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry[i] <= push_data;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (push) begin
        entry[write_ptr] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= advance(write_ptr);
      end
      if (pop) begin
        read_ptr <= advance(read_ptr);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

endmodule
