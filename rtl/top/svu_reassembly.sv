module svu_reassembly
  import svu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic [3:0]               ret_valid,
  input  logic [3:0][6:0]          ret_tag,
  input  logic [3:0][1:0]          ret_beat,
  input  logic [3:0][127:0]        ret_data,
  input  logic [3:0]               ret_poison,

  output logic [3:0][6:0]          tt_tag,
  input  tag_entry_t [3:0]         tt_entry,

  output logic [3:0]               tag_done_valid,
  output logic [3:0][6:0]          tag_done,

  output logic [3:0]               ptr_beat_valid,
  output logic [3:0][5:0]          ptr_beat_line,
  output logic [3:0][1:0]          ptr_beat_index,
  output logic [3:0][127:0]        ptr_beat_data,
  output logic [3:0]               ptr_beat_poison,

  input  logic                     slot_alloc_valid,
  input  logic [6:0]               slot_alloc,

  output logic [127:0][3:0][2:0]   fill_count,
  output logic [127:0][3:0]        fill_poison,

  input  logic [7:0]               bank_ren,
  input  logic [7:0][6:0]          bank_raddr,
  output logic [7:0][63:0]         bank_rdata
);

  // bank write schedule
  logic [1:0] turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  // channel staging
  logic [3:0]        send_valid;
  logic [3:0][6:0]   send_slot;
  logic [3:0][3:0]   send_quarter;
  logic [3:0]        send_poison;
  logic [3:0][127:0] send_data;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    svu_stage u_stage (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .ret_valid       (ret_valid[c]),
      .ret_tag         (ret_tag[c]),
      .ret_beat        (ret_beat[c]),
      .ret_data        (ret_data[c]),
      .ret_poison      (ret_poison[c]),
      .tt_tag          (tt_tag[c]),
      .tt_entry        (tt_entry[c]),
      .tag_done_valid  (tag_done_valid[c]),
      .tag_done        (tag_done[c]),
      .ptr_beat_valid  (ptr_beat_valid[c]),
      .ptr_beat_line   (ptr_beat_line[c]),
      .ptr_beat_index  (ptr_beat_index[c]),
      .ptr_beat_data   (ptr_beat_data[c]),
      .ptr_beat_poison (ptr_beat_poison[c]),
      .write_pair      (turn + 2'(c)),
      .send_valid      (send_valid[c]),
      .send_slot       (send_slot[c]),
      .send_quarter    (send_quarter[c]),
      .send_poison     (send_poison[c]),
      .send_data       (send_data[c])
    );
  end

  // bank write registers, pair p taken from channel p - turn
  logic [3:0][3:0]   write_quarter;
  logic [3:0][6:0]   write_slot;
  logic [3:0][127:0] write_data;
  logic [3:0][7:0]   write_high;
  logic [3:0][15:0]  write_low;
  logic [3:0]        write_line;
  logic [3:0]        write_poison;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic       valid;
    logic [1:0] source;
    logic [6:0] slot;
    logic       write_clk;

    assign source = 2'(p) - turn;
    assign valid = send_valid[source];
    assign slot = send_slot[source];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_quarter[p] <= '0;
        write_high[p] <= '0;
      end else begin
        write_quarter[p] <= valid ? send_quarter[source] : 4'b0000;
        // zero while idle even for an unknown slot, because it opens the fill state's gates
        write_high[p] <= valid ? 8'(1) << slot[6:4] : 8'd0;
      end
    end

    // the fill state takes the slot predecoded to keep its update short. These fields
    // load only with a write, because the banks and the fill state read them only with
    // write_quarter and write_high
    svu_clk_gate u_write_gate (
      .clk         (clk),
      .enable      (valid),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_slot[p] <= slot;
      write_data[p] <= send_data[source];
      write_low[p] <= 16'(1) << slot[3:0];
      write_line[p] <= &send_quarter[source];
      write_poison[p] <= send_poison[source];
    end
  end

  // fill state, updated at the edge that writes the banks
  svu_fill_state u_fill_state (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .slot_alloc_valid (slot_alloc_valid),
    .slot_alloc       (slot_alloc),
    .write_high       (write_high),
    .write_low        (write_low),
    .write_line       (write_line),
    .write_poison     (write_poison),
    .fill_count       (fill_count),
    .fill_poison      (fill_poison)
  );

  svu_line_buffer u_line_buffer (
    .clk           (clk),
    .write_quarter (write_quarter),
    .write_slot    (write_slot),
    .write_data    (write_data),
    .bank_ren      (bank_ren),
    .bank_raddr    (bank_raddr),
    .bank_rdata    (bank_rdata)
  );

endmodule
