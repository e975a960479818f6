module svu_splitter
  import svu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             ar_valid,
  output logic             ar_ready,
  input  logic [39:5]      ar_addr,
  input  logic [7:0]       ar_len,
  input  logic             ar_unsupported,

  input  logic [3:0]       region_enable,
  input  logic [3:0]       copy_valid,
  input  logic [3:0]       copy_gather,
  input  logic [3:0][3:0]  copy_pitch,
  input  logic [3:0][23:0] copy_num_rows,
  output logic [3:0]       region_busy,

  output logic             job_valid,
  input  logic             job_ready,
  output row_job_t         job,
  output logic             job_first
);

  localparam logic [3:0] BEAT_SHIFT = 4'd5;

  // head: the ar under decision
  logic        head_valid;
  logic [39:5] head_addr;
  logic [7:0]  head_len;
  logic        head_unsupported;
  logic [1:0]  head_region;
  logic        head_error;
  logic        head_go;
  logic [3:0]  head_shift;

  // prep: burst with its descriptor fields and first beat
  logic        prep_valid;
  logic        prep_error;
  logic [1:0]  prep_region;
  logic        prep_gather;
  logic [3:0]  prep_shift;
  logic [23:0] prep_num_rows;
  logic [37:5] prep_offset;
  logic [7:0]  prep_len;
  logic [10:0] prep_row_beats;
  logic [9:0]  prep_beat;
  logic        prep_go;

  // start: row of the first beat and the beats left
  logic        start_valid;
  logic        start_error;
  logic [1:0]  start_region;
  logic        start_gather;
  logic [3:0]  start_shift;
  logic [23:0] start_num_rows;
  logic [31:0] start_row;
  logic [9:0]  start_beat;
  logic [10:0] start_left;
  logic [8:0]  start_remaining;
  logic [11:0] start_excess;
  logic        start_go;

  // cut: one row job a cycle
  logic        cut_valid;
  logic        cut_error;
  logic [1:0]  cut_region;
  logic        cut_gather;
  logic [3:0]  cut_shift;
  logic [23:0] cut_num_rows;
  logic [31:0] cut_row;
  logic [9:0]  cut_beat;
  logic [10:0] cut_left;
  logic [8:0]  cut_remaining;
  logic [11:0] cut_excess;
  logic        cut_first;
  logic        cut_emit;
  logic        cut_free;
  logic        take_all;
  logic        take_row;
  logic [8:0]  emit_beats;
  logic [31:0] row_mask;
  logic [10:0] row_beats;
  logic        row_over;
  row_job_t    new_job;

  // output with a spare register
  logic        spare_valid;
  row_job_t    spare_job;
  logic        spare_first;
  logic        out_free;

  // gated clocks
  logic        ar_take;
  logic        head_clk;
  logic        prep_clk;
  logic        start_clk;
  logic        cut_clk;
  logic        row_step;
  logic        cut_row_load;
  logic        cut_row_clk;
  logic        cut_beat_load;
  logic        cut_beat_clk;
  logic        job_load;
  logic        job_clk;
  logic        spare_load;
  logic        spare_clk;

  // head decision
  assign head_region = head_addr[39:38];
  assign head_error = head_unsupported | ~region_enable[head_region];
  assign head_go = head_valid & (head_error | copy_valid[head_region]) & (~prep_valid | prep_go);
  assign ar_ready = ~head_valid | head_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (ar_ready) begin
      head_valid <= ar_valid;
    end
  end

  assign ar_take = ar_ready & ar_valid;

  svu_clk_gate u_head_gate (
    .clk         (clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_addr <= ar_addr;
    head_len <= ar_len;
    head_unsupported <= ar_unsupported;
  end

  // descriptor fields of the burst
  assign prep_go = prep_valid & (~start_valid | start_go);

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
    end else if (~prep_valid | prep_go) begin
      prep_valid <= head_go;
    end
  end

  // an error burst takes the shortest row, so that no field of a region without a copy is used
  assign head_shift = head_error ? 4'd1 : copy_pitch[head_region] - BEAT_SHIFT;

  svu_clk_gate u_prep_gate (
    .clk         (clk),
    .enable      (head_go),
    .test_enable (scan_en),
    .gated_clk   (prep_clk)
  );

  always_ff @(posedge prep_clk) begin
    prep_error <= head_error;
    prep_region <= head_region;
    prep_gather <= copy_gather[head_region] & ~head_error;
    prep_shift <= head_shift;
    prep_row_beats <= 11'd1 << head_shift;
    prep_beat <= head_addr[14:5] & ~(10'h3ff << head_shift);
    prep_num_rows <= copy_num_rows[head_region];
    prep_offset <= head_addr[37:5];
    prep_len <= head_len;
  end

  // start values
  assign start_go = start_valid & cut_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= 1'b0;
    end else if (~start_valid | start_go) begin
      start_valid <= prep_go;
    end
  end

  svu_clk_gate u_start_gate (
    .clk         (clk),
    .enable      (prep_go),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_error <= prep_error;
    start_region <= prep_region;
    start_gather <= prep_gather;
    start_shift <= prep_shift;
    start_num_rows <= prep_num_rows;
    start_row <= 32'(prep_offset >> prep_shift);
    start_beat <= prep_beat;
    start_left <= prep_row_beats - {1'b0, prep_beat};
    start_remaining <= {1'b0, prep_len} + 9'd1;
    start_excess <= {4'd0, prep_len} + {2'd0, prep_beat} + 12'd1 - {1'b0, prep_row_beats};
  end

  // job size
  // cut_excess holds cut_remaining - cut_left as a signed value, so that the choice of the job
  // size takes only short compares of registers
  assign take_all = cut_error | ((cut_excess[11] | (cut_excess == '0)) & (~cut_gather | (cut_remaining <= 9'd8)));
  assign take_row = ~take_all & (~cut_gather | (cut_left <= 11'd8));

  assign emit_beats = take_all ? cut_remaining : (take_row ? cut_left[8:0] : 9'd8);

  assign row_mask = 32'hffff_ffff >> (cut_shift - 4'd1);
  assign row_beats = 11'd1 << cut_shift;
  assign row_over = (cut_row[31:24] != 8'd0) || (cut_row[23:0] >= cut_num_rows);
  assign cut_emit = cut_valid & ~spare_valid;
  assign cut_free = ~cut_valid | (cut_emit & take_all);

  always_ff @(posedge clk) begin
    if (rst) begin
      cut_valid <= 1'b0;
    end else if (cut_free) begin
      cut_valid <= start_go;
    end
  end

  // the start values are registered, so that the late start_go selects no arithmetic
  svu_clk_gate u_cut_gate (
    .clk         (clk),
    .enable      (start_go),
    .test_enable (scan_en),
    .gated_clk   (cut_clk)
  );

  always_ff @(posedge cut_clk) begin
    cut_error <= start_error;
    cut_region <= start_region;
    cut_gather <= start_gather;
    cut_shift <= start_shift;
    cut_num_rows <= start_num_rows;
  end

  assign row_step = cut_emit & take_row;
  assign cut_row_load = start_go | row_step;

  svu_clk_gate u_cut_row_gate (
    .clk         (clk),
    .enable      (cut_row_load),
    .test_enable (scan_en),
    .gated_clk   (cut_row_clk)
  );

  always_ff @(posedge cut_row_clk) begin
    if (start_go) begin
      cut_row <= start_row;
      cut_excess <= start_excess;
    end else begin
      cut_row <= (cut_row + 32'd1) & row_mask;
      cut_excess <= cut_excess - {1'b0, row_beats};
    end
  end

  assign cut_beat_load = start_go | cut_emit;

  svu_clk_gate u_cut_beat_gate (
    .clk         (clk),
    .enable      (cut_beat_load),
    .test_enable (scan_en),
    .gated_clk   (cut_beat_clk)
  );

  always_ff @(posedge cut_beat_clk) begin
    if (start_go) begin
      cut_beat <= start_beat;
      cut_left <= start_left;
      cut_remaining <= start_remaining;
    end else if (take_row) begin
      cut_beat <= '0;
      cut_left <= row_beats;
      cut_remaining <= cut_excess[8:0];
    end else begin
      cut_beat <= cut_beat + 10'd8;
      cut_left <= cut_left - 11'd8;
      cut_remaining <= cut_remaining - 9'd8;
    end
  end

  // first job of each row's part of the burst
  always_ff @(posedge clk) begin
    if (rst) begin
      cut_first <= 1'b0;
    end else if (cut_beat_load) begin
      cut_first <= start_go | take_row;
    end
  end

  assign new_job.kind = cut_error ? JOB_ERROR : (row_over ? JOB_ZERO : JOB_NORMAL);
  assign new_job.region = cut_region;
  assign new_job.gather = cut_gather;
  assign new_job.row = cut_row[23:0];
  assign new_job.first_beat = {1'b0, cut_beat};
  assign new_job.num_beats = emit_beats;

  // job output and spare
  assign out_free = ~job_valid | job_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      job_valid <= spare_valid | cut_emit;
      spare_valid <= 1'b0;
    end else if (cut_emit) begin
      spare_valid <= 1'b1;
    end
  end

  assign job_load = out_free & (spare_valid | cut_emit);

  svu_clk_gate u_job_gate (
    .clk         (clk),
    .enable      (job_load),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job <= spare_valid ? spare_job : new_job;
    job_first <= spare_valid ? spare_first : cut_first;
  end

  assign spare_load = ~out_free & cut_emit;

  svu_clk_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_job <= new_job;
    spare_first <= cut_first;
  end

  // bursts started and jobs not yet passed on, per region
  for (genvar n = 0; n < NUM_REGIONS; n++) begin : g_busy
    assign region_busy[n] = (prep_valid & (prep_region == 2'(n)))
                          | (start_valid & (start_region == 2'(n)))
                          | (cut_valid & (cut_region == 2'(n)))
                          | (job_valid & (job.region == 2'(n)))
                          | (spare_valid & (spare_job.region == 2'(n)));
  end

endmodule
