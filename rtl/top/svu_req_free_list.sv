module svu_req_free_list #(
  parameter int INDEX_BITS = 7,
  localparam int SIZE = 1 << INDEX_BITS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [SIZE-1:0]       release_mask,
  input  logic                  take,
  output logic                  head_valid,
  output logic [INDEX_BITS-1:0] head_index
);

  logic [SIZE-1:0] free_mask;
  logic [SIZE-1:0] head_select;
  logic [SIZE-1:0] released;
  logic [SIZE-1:0] kept_mask;
  logic [SIZE-1:0] taken_mask;

  // lowest set bit through a parallel prefix or
  function automatic logic [SIZE-1:0] lowest(input logic [SIZE-1:0] mask);
    logic [SIZE-1:0] prefix;
    prefix = mask;
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int position = 0; position < SIZE; position++) begin
        if (((position >> level) & 1) != 0) begin
          prefix[position] = prefix[position] | prefix[((position >> (level + 1)) << (level + 1)) + (1 << level) - 1];
        end
      end
    end
    lowest = mask & ~{prefix[SIZE-2:0], 1'b0};
  endfunction

  // binary index of the head
  always_comb begin
    head_index = '0;
    for (int position = 0; position < SIZE; position++) begin
      if (head_select[position]) begin
        head_index = head_index | INDEX_BITS'(position);
      end
    end
  end

  // the next head is searched for both outcomes of take, so that the late take only
  // selects between two finished searches
  assign kept_mask = free_mask | released;
  assign taken_mask = (free_mask & ~head_select) | released;

  always_ff @(posedge clk) begin
    if (rst) begin
      released <= '0;
      free_mask <= '1;
      head_select <= SIZE'(1);
      head_valid <= 1'b1;
    end else begin
      released <= release_mask;
      if (take) begin
        free_mask <= taken_mask;
        head_select <= lowest(taken_mask);
        head_valid <= |taken_mask;
      end else begin
        free_mask <= kept_mask;
        head_select <= lowest(kept_mask);
        head_valid <= |kept_mask;
      end
    end
  end

endmodule
