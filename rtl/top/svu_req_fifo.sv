module svu_req_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_BITS = 1
) (
  input  logic             clk,
  input  logic             rst,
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

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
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
