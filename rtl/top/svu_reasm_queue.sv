module svu_reasm_queue #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry
);

  // two entries hold the worst case of one channel's writes to one bank pair
  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic                  full;

  // pointer bit 1 is the wrap bit
  assign head_valid = write_pointer != read_pointer;
  assign full = write_pointer == {~read_pointer[1], read_pointer[0]};
  assign head_entry = entry[read_pointer[0]];

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer[0]] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
    end
  end

  // a push into a full queue loses a beat, because returns have no backpressure
  overflow: assert property (@(posedge clk) disable iff (rst) !(push && full && !pop));

endmodule
