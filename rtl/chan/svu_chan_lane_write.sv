module svu_chan_lane_write #(
  parameter int DEPTH = 12
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic                   phy_valid,
  input  logic [63:0]            phy_dq,
  input  logic [7:0]             phy_ecc,
  input  logic [4:0]             read_gray,
  output logic                   open,
  output logic [4:0]             write_gray,
  output logic [DEPTH-1:0][71:0] entries,
  output logic                   overflow,
  output logic [3:0]             peak_gray
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = ADDR_WIDTH'(DEPTH - 1);

  // pointers step through the reflected Gray codes of indices 16-DEPTH to 15+DEPTH,
  // whose first and last codes differ only in the top bit
  localparam logic [4:0] FIRST_INDEX = 5'(16 - DEPTH);
  localparam logic [4:0] LAST_INDEX = 5'(15 + DEPTH);
  localparam logic [4:0] FIRST_GRAY = FIRST_INDEX ^ (FIRST_INDEX >> 1);

  logic                  capture_valid;
  logic [71:0]           capture_word;
  logic [4:0]            read_gray_sync;
  logic [4:0]            read_index;
  logic [4:0]            write_index;
  logic [4:0]            write_index_next;
  logic [ADDR_WIDTH-1:0] write_addr;
  logic [5:0]            distance;
  logic [4:0]            occupancy;
  logic                  full;
  logic                  accept;
  logic                  write;
  logic [3:0]            peak;
  logic [3:0]            peak_next;
  logic [DEPTH-1:0]      entry_load;
  logic [DEPTH-1:0]      entry_clk;

  // capture
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_word <= '0;
    end else begin
      capture_valid <= phy_valid;
      capture_word <= {phy_ecc, phy_dq};
    end
  end

  // crossings from the core side
  svu_sync2 u_enable_sync (
    .clk (clk),
    .rst (rst),
    .d   (enable),
    .q   (open)
  );

  svu_sync2 #(
    .WIDTH (5)
  ) u_read_sync (
    .clk (clk),
    .rst (rst),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  svu_gray_decode #(
    .WIDTH (5)
  ) u_read_decode (
    .gray   (read_gray_sync),
    .binary (read_index)
  );

  // occupancy as the writer sees it
  assign distance = {1'b0, write_index} - {1'b0, read_index};
  assign occupancy = distance[5] ? distance[4:0] + 5'(2 * DEPTH) : distance[4:0];
  assign full = occupancy == 5'(DEPTH);

  assign accept = capture_valid & open & ~overflow;
  assign write = accept & ~full;

  assign write_index_next = (write_index == LAST_INDEX) ? FIRST_INDEX : write_index + 5'd1;

  // peak occupancy, which can only grow by one per write
  assign peak_next = peak + 4'd1;

  // buffer entries, one clock gate each on the lane clock; the gate is open in reset for the
  // synchronous clear, and scan_en opens it in shift
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_load[i] = rst | (write & (write_addr == ADDR_WIDTH'(i)));

    svu_clk_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (rst) begin
        entries[i] <= '0;
      end else begin
        entries[i] <= capture_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= '0;
      write_index <= FIRST_INDEX;
      write_gray <= FIRST_GRAY;
      overflow <= 1'b0;
      peak <= '0;
      peak_gray <= '0;
    end else begin
      if (write) begin
        write_addr <= (write_addr == LAST_ADDR) ? '0 : write_addr + 1'b1;
        write_index <= write_index_next;
        write_gray <= write_index_next ^ (write_index_next >> 1);
      end

      if (accept & full) begin
        overflow <= 1'b1;
      end

      if (write && (occupancy == {1'b0, peak})) begin
        peak <= peak_next;
        peak_gray <= peak_next ^ (peak_next >> 1);
      end
    end
  end

endmodule
