module svu_view
  import svu_pkg::*;
  import svu_view_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   work_valid,
  output logic                   work_ready,
  input  work_t                  work,
  input  desc_t [3:0]            desc,

  input  logic [127:0][3:0][2:0] fill_count,
  input  logic [127:0][3:0]      fill_poison,

  output logic [7:0]             bank_ren,
  output logic [7:0][6:0]        bank_raddr,
  input  logic [7:0][63:0]       bank_rdata,

  output logic                   x_valid,
  input  logic                   x_ready,
  output x_req_t                 x,

  output logic [127:0]           slot_free,

  output logic                   beat_valid,
  input  logic                   beat_ready,
  output logic [255:0]           beat_data,
  output logic                   beat_err,

  output logic                   job_done,
  output logic [1:0]             job_done_region,

  output logic                   dense_done,
  output logic                   dense_stopped
);

  // work record register
  logic  held_valid;
  work_t held;
  logic  dispatch;
  logic  held_load;
  logic  held_clk;

  assign work_ready = !held_valid || dispatch;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (work_ready) begin
      held_valid <= work_valid;
    end
  end

  assign held_load = work_valid && work_ready;

  svu_clk_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= work;
  end

  // a record holds at most 64 elements, so the low bits of its bounds suffice
  logic [6:0]     count;
  logic [6:0]     last_element;
  logic           empty;
  logic           is_dense;
  logic           is_gather;
  stream_record_t index_record;
  stream_record_t value_record;
  gather_record_t gather_record;
  row_record_t    row_record;
  job_t           job_record;

  assign count = held.elem_hi[6:0] - held.elem_lo[6:0];
  assign last_element = held.elem_hi[6:0] - 7'd1;
  assign empty = (count == '0);
  assign is_dense = (held.kind == WORK_DENSE);
  assign is_gather = (held.kind == WORK_GATHER);

  always_comb begin
    index_record.gather = is_gather;
    index_record.lines = empty ? 3'd0 : last_element[6:4] - held.elem_lo[6:4] + 3'd1;
    index_record.first_word = held.elem_lo[3:1];
    index_record.last_word = last_element[3:1];
    index_record.low_skip = held.elem_lo[0];
    index_record.high_skip = !last_element[0];
    index_record.last_chunk = held.last_chunk;
    index_record.slot = held.idx_slot;
    value_record = index_record;
    value_record.slot = {7'd0, held.data_slot};
    gather_record.first = held.first_chunk;
    gather_record.region = held.region;
    gather_record.num_beats = held.num_beats[3:0];
    gather_record.count = count;
    gather_record.slot = held.data_slot;
    row_record.region = held.region;
    row_record.first_beat = {1'b0, held.first_beat};
    row_record.last_beat = {1'b0, held.first_beat} + {3'd0, held.num_beats} - 12'd1;
    row_record.empty = empty;
    if (is_dense) begin
      job_record.source = SOURCE_DENSE;
    end else if (is_gather) begin
      job_record.source = SOURCE_GATHER;
    end else begin
      job_record.source = SOURCE_ZERO;
    end
    job_record.err = (held.kind == WORK_ERROR);
    job_record.num_beats = held.num_beats;
    job_record.region = held.region;
  end

  // push to every unit that takes part, all in one cycle
  logic index_ready;
  logic value_ready;
  logic gather_ready;
  logic row_ready;
  logic job_ready;
  logic needs_index;
  logic needs_value;
  logic needs_gather;
  logic needs_row;
  logic needs_job;
  logic words_ready;
  logic [3:0] words;

  // half-line word rows of a dense record
  assign words = empty ? 4'd0 : last_element[6:3] - held.elem_lo[6:3] + 4'd1;

  assign needs_index = is_dense || is_gather;
  assign needs_value = is_dense;
  assign needs_gather = is_gather;
  assign needs_row = is_dense && held.first_chunk;
  assign needs_job = !is_dense || held.first_chunk;

  assign dispatch = held_valid
                    && (!needs_index || index_ready)
                    && (!needs_value || value_ready)
                    && (!needs_gather || gather_ready)
                    && (!needs_row || row_ready)
                    && (!needs_job || job_ready)
                    && (!is_dense || words_ready);

  // line buffer words are read only from slots whose four bank pairs are written
  logic [127:0] line_full;

  for (genvar slot = 0; slot < 128; slot++) begin : g_slot
    assign line_full[slot] = (fill_count[slot][0] == 3'd4) && (fill_count[slot][1] == 3'd4)
                             && (fill_count[slot][2] == 3'd4) && (fill_count[slot][3] == 3'd4);
  end

  // readers
  logic             gather_claim;
  logic             gather_half;
  logic [6:0]       gather_slot;
  logic [2:0]       value_count;
  logic [1:0]       value_lane;
  logic             value_half;
  logic [6:0]       value_slot;
  logic [2:0]       value_grant;
  logic             value_whole;
  logic [2:0]       index_count;
  logic [1:0]       index_lane;
  logic             index_half;
  logic [6:0]       index_slot;
  logic [2:0]       index_grant;
  logic             index_whole;
  logic             index_row_start;
  logic             col_valid;
  logic [3:0][68:0] col_data;
  logic             col_pop;
  logic             val_valid;
  logic [3:0][64:0] val_data;
  logic             val_pop;
  logic             summary_valid;
  logic             summary_ready;
  gather_summary_t  summary;
  logic             index_free;
  logic [6:0]       index_free_slot;
  logic             value_free;
  logic [6:0]       value_free_slot;
  logic             gather_free;
  logic [6:0]       gather_free_slot;

  svu_idx_reader u_idx_reader (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .record_valid(dispatch && needs_index),
    .record_ready(index_ready),
    .record(index_record),
    .gather_valid(dispatch && needs_gather),
    .gather_ready(gather_ready),
    .gather(gather_record),
    .desc(desc),
    .line_full(line_full),
    .fill_poison(fill_poison),
    .request_count(index_count),
    .request_lane(index_lane),
    .request_half(index_half),
    .request_slot(index_slot),
    .grant_count(index_grant),
    .grant_whole(index_whole),
    .dense_row_start(index_row_start),
    .bank_rdata(bank_rdata),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_pop(col_pop),
    .x_valid(x_valid),
    .x_ready(x_ready),
    .x(x),
    .summary_valid(summary_valid),
    .summary_ready(summary_ready),
    .summary(summary),
    .free_valid(index_free),
    .free_slot(index_free_slot)
  );

  svu_val_reader u_val_reader (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .record_valid(dispatch && needs_value),
    .record_ready(value_ready),
    .record(value_record),
    .line_full(line_full),
    .fill_poison(fill_poison),
    .request_count(value_count),
    .request_lane(value_lane),
    .request_half(value_half),
    .request_slot(value_slot),
    .grant_count(value_grant),
    .grant_whole(value_whole),
    .index_row_start(index_row_start),
    .bank_rdata(bank_rdata),
    .val_valid(val_valid),
    .val_data(val_data),
    .val_pop(val_pop),
    .free_valid(value_free),
    .free_slot(value_free_slot)
  );

  svu_bank_arb u_bank_arb (
    .clk(clk),
    .rst(rst),
    .gather_valid(gather_claim),
    .gather_half(gather_half),
    .gather_slot(gather_slot),
    .value_count(value_count),
    .value_lane(value_lane),
    .value_half(value_half),
    .value_slot(value_slot),
    .value_grant(value_grant),
    .value_whole(value_whole),
    .index_count(index_count),
    .index_lane(index_lane),
    .index_half(index_half),
    .index_slot(index_slot),
    .index_grant(index_grant),
    .index_whole(index_whole),
    .bank_ren(bank_ren),
    .bank_raddr(bank_raddr)
  );

  // beat producers
  logic  dense_valid;
  logic  dense_ready;
  beat_t dense_beat;
  logic  gather_valid;
  logic  gather_beat_ready;
  beat_t gather_beat;

  svu_beat_former u_beat_former (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .row_valid(dispatch && needs_row),
    .row_ready(row_ready),
    .row(row_record),
    .desc(desc),
    .record_valid(dispatch && is_dense),
    .record_ready(words_ready),
    .record_words(words),
    .record_done(dense_done),
    .record_stopped(dense_stopped),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_pop(col_pop),
    .val_valid(val_valid),
    .val_data(val_data),
    .val_pop(val_pop),
    .beat_valid(dense_valid),
    .beat_ready(dense_ready),
    .beat(dense_beat)
  );

  svu_gather_out u_gather_out (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .summary_valid(summary_valid),
    .summary_ready(summary_ready),
    .summary(summary),
    .fill_count(fill_count),
    .fill_poison(fill_poison),
    .claim_valid(gather_claim),
    .claim_half(gather_half),
    .claim_slot(gather_slot),
    .bank_rdata(bank_rdata),
    .beat_valid(gather_valid),
    .beat_ready(gather_beat_ready),
    .beat(gather_beat),
    .free_valid(gather_free),
    .free_slot(gather_free_slot)
  );

  svu_view_out u_view_out (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .job_valid(dispatch && needs_job),
    .job_ready(job_ready),
    .job(job_record),
    .dense_valid(dense_valid),
    .dense_ready(dense_ready),
    .dense(dense_beat),
    .gather_valid(gather_valid),
    .gather_ready(gather_beat_ready),
    .gather(gather_beat),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_err(beat_err),
    .job_done(job_done),
    .job_done_region(job_done_region)
  );

  // slot release
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= '0;
    end else begin
      for (int slot = 0; slot < 128; slot++) begin
        slot_free[slot] <= (index_free && (index_free_slot == 7'(slot)))
                           || (value_free && (value_free_slot == 7'(slot)))
                           || (gather_free && (gather_free_slot == 7'(slot)));
      end
    end
  end

endmodule
