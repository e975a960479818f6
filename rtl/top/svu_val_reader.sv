module svu_val_reader
  import svu_view_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              record_valid,
  output logic              record_ready,
  input  stream_record_t    record,

  input  logic [127:0]      line_full,
  input  logic [127:0][3:0] fill_poison,

  output logic [2:0]        request_count,
  output logic [1:0]        request_lane,
  output logic              request_half,
  output logic [6:0]        request_slot,
  input  logic [2:0]        grant_count,
  input  logic              grant_whole,
  input  logic              index_row_start,

  input  logic [7:0][63:0]  bank_rdata,

  output logic              val_valid,
  output logic [3:0][64:0]  val_data,
  input  logic              val_pop,

  output logic              free_valid,
  output logic [6:0]        free_slot
);

  // value rows started minus index rows started. A new value row may start only while the
  // index stream has reached that row, which keeps the two streams on opposite bank halves.
  logic signed [4:0] lead;
  logic signed [4:0] lead_next;
  logic              allowed;
  logic              row_start;

  assign lead_next = lead + 5'(row_start) - 5'(index_row_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      lead <= '0;
      allowed <= 1'b1;
    end else begin
      lead <= lead_next;
      allowed <= (lead_next <= 0);
    end
  end

  svu_view_stream #(
    .INDEX(1'b0),
    .DEPTH(4)
  ) u_stream (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record(record),
    .line_full(line_full),
    .fill_poison(fill_poison),
    .row_allowed(allowed),
    .request_count(request_count),
    .request_lane(request_lane),
    .request_half(request_half),
    .request_slot(request_slot),
    .grant_count(grant_count),
    .grant_whole(grant_whole),
    .dense_row_start(row_start),
    .bank_rdata(bank_rdata),
    .read_valid(val_valid),
    .read_data(val_data),
    .read_pop(val_pop),
    .free_valid(free_valid),
    .free_slot(free_slot)
  );

endmodule
