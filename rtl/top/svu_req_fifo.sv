module svu_req_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_BITS = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic             full,
  output logic [WIDTH-1:0] head
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [ADDRESS_BITS-1:0]     write_pointer;
  logic [ADDRESS_BITS-1:0]     read_pointer;
  logic [ADDRESS_BITS:0]       count;

  assign valid = count != '0;
  assign full = count[ADDRESS_BITS];
  assign head = entries[read_pointer];

  // entries, one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = push && (write_pointer == ADDRESS_BITS'(i));

    svu_clk_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[i] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
