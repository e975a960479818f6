module svu_walker
  import svu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         job_valid,
  output logic                         job_ready,
  input  row_job_t                     job,
  input  logic                         job_first,
  input  logic [NUM_REGIONS-1:0][27:0] ptr_base,
  input  logic [NUM_REGIONS-1:0][19:0] last_line,

  output logic [1:0][5:0]              look_line,
  output logic [1:0][15:0]             look_tag,
  input  logic [1:0]                   look_present,
  input  logic [1:0]                   look_pending,
  input  logic [1:0]                   look_busy,

  input  logic                         fetch_full,
  output logic                         fetch_valid,
  output logic [5:0]                   fetch_line,
  output logic [15:0]                  fetch_tag,
  output logic [27:0]                  fetch_address,

  input  logic                         fill_busy,
  output logic                         read_valid,
  output logic [1:0][7:0]              read_address,
  input  logic [1:0][63:0]             read_data,

  input  logic                         fill_done,
  input  logic [5:0]                   fill_done_line,
  input  logic [15:0]                  fill_done_tag,
  input  logic                         fill_done_poison,

  output logic                         walk_valid,
  input  logic                         walk_ready,
  output job_kind_e                    walk_kind,
  output logic [1:0]                   walk_region,
  output logic                         walk_gather,
  output logic [10:0]                  walk_first_beat,
  output logic [8:0]                   walk_num_beats,
  output logic                         walk_first,
  output logic [31:0]                  walk_start,
  output logic [31:0]                  walk_end
);

  // job waiting for the walker
  logic        waiting_valid;
  row_job_t    waiting_job;
  logic        waiting_first;
  logic [19:0] waiting_row_line;
  logic [19:0] waiting_next_line;
  logic [3:0]  waiting_offset;
  logic [4:0]  waiting_end_offset;
  logic [5:0]  waiting_cache_line;
  logic [5:0]  waiting_next_cache_line;
  logic [7:0]  waiting_start_address;
  logic [7:0]  waiting_end_address;

  // job being walked, looked up in one cycle and decided in the next
  logic             current_valid;
  logic             deciding;
  job_kind_e        current_kind;
  logic [1:0]       current_region;
  logic             current_gather;
  logic [10:0]      current_first_beat;
  logic [8:0]       current_num_beats;
  logic             current_first;
  logic [27:0]      line_address;
  logic             need_next;
  logic             prefetch_wanted;
  logic             start_macro;
  logic             start_half;
  logic             end_macro;
  logic             end_half;
  logic             poisoned;
  logic [1:0]       present;
  logic [1:0]       pending;
  logic [1:0]       busy;
  logic [1:0]       absent;
  logic             normal;
  logic             decide;
  logic             output_free;
  logic             emit;
  logic             finish;
  logic             load_current;
  logic             poison_hit;

  // words in flight from the macros
  logic             reading;
  logic [1:0]       reading_region;
  logic             reading_gather;
  logic [10:0]      reading_first_beat;
  logic [8:0]       reading_num_beats;
  logic             reading_first;
  logic             reading_start_macro;
  logic             reading_start_half;
  logic             reading_end_macro;
  logic             reading_end_half;
  logic [63:0]      start_word;
  logic [63:0]      end_word;

  // gated clocks
  logic             job_take;
  logic             waiting_clk;
  logic             current_clk;
  logic             reading_clk;
  logic             walk_load;
  logic             walk_clk;

  // job intake
  assign job_ready = !waiting_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_valid <= 1'b0;
    end else if (job_valid && job_ready) begin
      waiting_valid <= 1'b1;
    end else if (load_current) begin
      waiting_valid <= 1'b0;
    end
  end

  assign job_take = job_valid && job_ready;

  svu_clk_gate u_waiting_gate (
    .clk         (clk),
    .enable      (job_take),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_job <= job;
    waiting_first <= job_first;
  end

  // pointer r is in line r / 16, word (r mod 16) / 2. Words alternate between the
  // macros, so the pair r, r + 1 is one word or two words in different macros
  assign waiting_row_line = waiting_job.row[23:4];
  assign waiting_next_line = waiting_row_line + 20'd1;
  assign waiting_offset = waiting_job.row[3:0];
  assign waiting_end_offset = {1'b0, waiting_offset} + 5'd1;

  // regions reading the same rows go to different cache lines
  assign waiting_cache_line = {waiting_row_line[5:4] ^ waiting_job.region, waiting_row_line[3:0]};
  assign waiting_next_cache_line = {waiting_next_line[5:4] ^ waiting_job.region, waiting_next_line[3:0]};

  assign waiting_start_address = {waiting_cache_line, waiting_offset[3:2]};
  always_comb begin
    if (waiting_end_offset[4]) begin
      waiting_end_address = {waiting_next_cache_line, waiting_end_offset[3:2]};
    end else begin
      waiting_end_address = {waiting_cache_line, waiting_end_offset[3:2]};
    end
  end

  assign load_current = waiting_valid && (!current_valid || finish);

  svu_clk_gate u_current_gate (
    .clk         (clk),
    .enable      (load_current),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_kind <= waiting_job.kind;
    current_region <= waiting_job.region;
    current_gather <= waiting_job.gather;
    current_first_beat <= waiting_job.first_beat;
    current_num_beats <= waiting_job.num_beats;
    current_first <= waiting_first;
    look_line[0] <= waiting_cache_line;
    look_line[1] <= waiting_next_cache_line;
    look_tag[0] <= {waiting_job.region, waiting_row_line[19:6]};
    look_tag[1] <= {waiting_job.region, waiting_next_line[19:6]};
    line_address <= ptr_base[waiting_job.region] + 28'(waiting_row_line);
    need_next <= waiting_end_offset[4];
    prefetch_wanted <= waiting_offset[3] && !waiting_end_offset[4] && waiting_row_line < last_line[waiting_job.region];
    start_macro <= waiting_offset[1];
    start_half <= waiting_offset[0];
    end_macro <= waiting_end_offset[1];
    end_half <= waiting_end_offset[0];
    if (waiting_offset[1]) begin
      read_address[0] <= waiting_end_address;
      read_address[1] <= waiting_start_address;
    end else begin
      read_address[0] <= waiting_start_address;
      read_address[1] <= waiting_end_address;
    end
  end

  // lookup results for the decision
  always_ff @(posedge clk) begin
    present <= look_present;
    pending <= look_pending;
    busy <= look_busy;
  end

  // decision
  assign normal = current_kind == JOB_NORMAL;
  assign decide = current_valid && deciding;
  assign output_free = !walk_valid || walk_ready;
  assign absent = ~present & ~pending & ~busy;

  assign emit = decide && (!normal || poisoned) && output_free;
  assign read_valid = decide && normal && !poisoned && present[0] && (present[1] || !need_next) && !fill_busy && output_free;
  assign finish = emit || read_valid;

  // a missing line is read, and so is the next line when the row is in the upper half
  // of its line. The job then looks again until its lines are present
  assign fetch_valid = decide && normal && !poisoned && !fetch_full && (absent[0] || (absent[1] && (need_next || prefetch_wanted)));
  assign fetch_line = absent[0] ? look_line[0] : look_line[1];
  assign fetch_tag = absent[0] ? look_tag[0] : look_tag[1];
  assign fetch_address = absent[0] ? line_address : line_address + 28'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      deciding <= 1'b0;
    end else if (load_current) begin
      current_valid <= 1'b1;
      deciding <= 1'b0;
    end else if (finish) begin
      current_valid <= 1'b0;
    end else if (current_valid) begin
      deciding <= !deciding;
    end
  end

  // poisoned fill of a line that the job needs
  assign poison_hit = fill_done && fill_done_poison && ((fill_done_line == look_line[0] && fill_done_tag == look_tag[0]) || (need_next && fill_done_line == look_line[1] && fill_done_tag == look_tag[1]));

  always_ff @(posedge clk) begin
    if (load_current) begin
      poisoned <= 1'b0;
    end else if (poison_hit) begin
      poisoned <= 1'b1;
    end
  end

  // word read
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else begin
      reading <= read_valid;
    end
  end

  svu_clk_gate u_reading_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (reading_clk)
  );

  always_ff @(posedge reading_clk) begin
    reading_region <= current_region;
    reading_gather <= current_gather;
    reading_first_beat <= current_first_beat;
    reading_num_beats <= current_num_beats;
    reading_first <= current_first;
    reading_start_macro <= start_macro;
    reading_start_half <= start_half;
    reading_end_macro <= end_macro;
    reading_end_half <= end_half;
  end

  assign start_word = read_data[reading_start_macro];
  assign end_word = read_data[reading_end_macro];

  // walked job to the planner
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
    end else if (reading || emit) begin
      walk_valid <= 1'b1;
    end else if (walk_ready) begin
      walk_valid <= 1'b0;
    end
  end

  assign walk_load = reading || emit;

  svu_clk_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (reading) begin
      walk_kind <= JOB_NORMAL;
      walk_region <= reading_region;
      walk_gather <= reading_gather;
      walk_first_beat <= reading_first_beat;
      walk_num_beats <= reading_num_beats;
      walk_first <= reading_first;
      walk_start <= reading_start_half ? start_word[63:32] : start_word[31:0];
      walk_end <= reading_end_half ? end_word[63:32] : end_word[31:0];
    end else begin
      if (normal) begin
        walk_kind <= JOB_ERROR;
      end else begin
        walk_kind <= current_kind;
      end
      walk_region <= current_region;
      walk_gather <= current_gather;
      walk_first_beat <= current_first_beat;
      walk_num_beats <= current_num_beats;
      walk_first <= current_first;
      walk_start <= '0;
      walk_end <= '0;
    end
  end

endmodule
