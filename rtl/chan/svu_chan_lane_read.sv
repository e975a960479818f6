module svu_chan_lane_read #(
  parameter int DEPTH = 12
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [4:0]             write_gray,
  input  logic [DEPTH-1:0][71:0] entries,
  input  logic                   write_open,
  input  logic                   write_overflow,
  input  logic [3:0]             write_peak_gray,
  input  logic                   pop,
  output logic                   empty,
  output logic [71:0]            word,
  output logic [4:0]             read_gray,
  output logic                   opened,
  output logic                   overflow,
  output logic [3:0]             peak
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = ADDR_WIDTH'(DEPTH - 1);
  localparam logic [4:0] FIRST_INDEX = 5'(16 - DEPTH);
  localparam logic [4:0] LAST_INDEX = 5'(15 + DEPTH);
  localparam logic [4:0] FIRST_GRAY = FIRST_INDEX ^ (FIRST_INDEX >> 1);

  logic [4:0]            write_gray_sync;
  logic [3:0]            peak_gray_sync;
  logic [3:0]            peak_binary;
  logic [4:0]            read_index;
  logic [4:0]            read_index_next;
  logic [ADDR_WIDTH-1:0] read_addr;

  // crossings from the write side
  svu_sync2 #(
    .WIDTH (5)
  ) u_write_sync (
    .clk (clk),
    .rst (rst),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  svu_sync2 u_open_sync (
    .clk (clk),
    .rst (rst),
    .d   (write_open),
    .q   (opened)
  );

  svu_sync2 u_overflow_sync (
    .clk (clk),
    .rst (rst),
    .d   (write_overflow),
    .q   (overflow)
  );

  svu_sync2 #(
    .WIDTH (4)
  ) u_peak_sync (
    .clk (clk),
    .rst (rst),
    .d   (write_peak_gray),
    .q   (peak_gray_sync)
  );

  svu_gray_decode #(
    .WIDTH (4)
  ) u_peak_decode (
    .gray   (peak_gray_sync),
    .binary (peak_binary)
  );

  // read port
  assign empty = read_gray == write_gray_sync;
  assign word = entries[read_addr];

  assign read_index_next = (read_index == LAST_INDEX) ? FIRST_INDEX : read_index + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_addr <= '0;
      read_index <= FIRST_INDEX;
      read_gray <= FIRST_GRAY;
      peak <= '0;
    end else begin
      if (pop) begin
        read_addr <= (read_addr == LAST_ADDR) ? '0 : read_addr + 1'b1;
        read_index <= read_index_next;
        read_gray <= read_index_next ^ (read_index_next >> 1);
      end

      peak <= peak_binary;
    end
  end

endmodule
