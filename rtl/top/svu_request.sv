module svu_request
  import svu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           job_valid,
  output logic                           job_ready,
  input  row_job_t                       job,
  input  logic                           job_first,
  input  desc_t [NUM_REGIONS-1:0]        desc,
  input  logic [NUM_REGIONS-1:0]         cache_clear,
  output logic [NUM_REGIONS-1:0]         ptr_pending,

  output logic                           work_valid,
  input  logic                           work_ready,
  output work_t                          work,
  input  logic                           dense_done,
  input  logic                           dense_stopped,
  output logic                           slot_alloc_valid,
  output logic [6:0]                     slot_alloc,
  input  logic [NUM_SLOTS-1:0]           slot_free,

  input  logic                           x_valid,
  output logic                           x_ready,
  input  x_req_t                         x,

  input  logic [NUM_CHANNELS-1:0][6:0]   tt_tag,
  output tag_entry_t [NUM_CHANNELS-1:0]  tt_entry,
  input  logic [NUM_CHANNELS-1:0]        tag_done_valid,
  input  logic [NUM_CHANNELS-1:0][6:0]   tag_done,

  input  logic [NUM_CHANNELS-1:0]        ptr_beat_valid,
  input  logic [NUM_CHANNELS-1:0][5:0]   ptr_beat_line,
  input  logic [NUM_CHANNELS-1:0][1:0]   ptr_beat_index,
  input  logic [NUM_CHANNELS-1:0][127:0] ptr_beat_data,
  input  logic [NUM_CHANNELS-1:0]        ptr_beat_poison,

  output logic [NUM_CHANNELS-1:0]        req_valid,
  input  logic [NUM_CHANNELS-1:0]        req_ready,
  output logic [NUM_CHANNELS-1:0][25:0]  req_addr,
  output logic [NUM_CHANNELS-1:0][6:0]   req_tag
);

  logic [NUM_REGIONS-1:0][27:0] ptr_base;
  logic [NUM_REGIONS-1:0][19:0] last_line;
  logic [NUM_REGIONS-1:0][27:0] idx_base;
  logic [NUM_REGIONS-1:0][27:0] val_base;

  logic [1:0][5:0]  look_line;
  logic [1:0][15:0] look_tag;
  logic [1:0]       look_present;
  logic [1:0]       look_pending;
  logic [1:0]       look_busy;
  logic             fetch_full;
  logic             fetch_valid;
  logic [5:0]       fetch_line;
  logic [15:0]      fetch_tag;
  logic [27:0]      fetch_address;
  logic             fill_busy;
  logic             read_valid;
  logic [1:0][7:0]  read_address;
  logic [1:0][63:0] read_data;
  logic             fill_done;
  logic [5:0]       fill_done_line;
  logic [15:0]      fill_done_tag;
  logic             fill_done_poison;

  logic             walk_valid;
  logic             walk_ready;
  job_kind_e        walk_kind;
  logic [1:0]       walk_region;
  logic             walk_gather;
  logic [10:0]      walk_first_beat;
  logic [8:0]       walk_num_beats;
  logic             walk_first;
  logic [31:0]      walk_start;
  logic [31:0]      walk_end;

  logic             ptr_req_valid;
  logic [27:0]      ptr_req_line;
  logic [5:0]       ptr_req_cache_line;
  logic             ptr_req_pop;
  logic             line_valid;
  tag_kind_e        line_kind;
  logic [6:0]       line_slot;
  logic [27:0]      line_address;
  logic             line_pop;

  logic [NUM_CHANNELS-1:0]      table_write_valid;
  logic [NUM_CHANNELS-1:0][4:0] table_write_index;
  tag_entry_t                   table_write_entry;
  logic [NUM_CHANNELS-1:0][4:0] table_read_index;
  logic [NUM_CHANNELS-1:0][4:0] tag_done_index;
  logic [NUM_CHANNELS-1:0][1:0] unused_read_channel;

  // descriptor fields used here, with the line that holds row_ptr[num_rows]
  always_comb begin
    for (int region = 0; region < NUM_REGIONS; region++) begin
      ptr_base[region] = desc[region].ptr_base;
      last_line[region] = desc[region].num_rows[23:4];
      idx_base[region] = desc[region].idx_base;
      val_base[region] = desc[region].val_base;
    end
  end

  svu_walker u_walker (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job(job),
    .job_first(job_first),
    .ptr_base(ptr_base),
    .last_line(last_line),
    .look_line(look_line),
    .look_tag(look_tag),
    .look_present(look_present),
    .look_pending(look_pending),
    .look_busy(look_busy),
    .fetch_full(fetch_full),
    .fetch_valid(fetch_valid),
    .fetch_line(fetch_line),
    .fetch_tag(fetch_tag),
    .fetch_address(fetch_address),
    .fill_busy(fill_busy),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_data(read_data),
    .fill_done(fill_done),
    .fill_done_line(fill_done_line),
    .fill_done_tag(fill_done_tag),
    .fill_done_poison(fill_done_poison),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_kind(walk_kind),
    .walk_region(walk_region),
    .walk_gather(walk_gather),
    .walk_first_beat(walk_first_beat),
    .walk_num_beats(walk_num_beats),
    .walk_first(walk_first),
    .walk_start(walk_start),
    .walk_end(walk_end)
  );

  svu_ptr_cache u_ptr_cache (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .look_line(look_line),
    .look_tag(look_tag),
    .look_present(look_present),
    .look_pending(look_pending),
    .look_busy(look_busy),
    .fetch_full(fetch_full),
    .fetch_valid(fetch_valid),
    .fetch_line(fetch_line),
    .fetch_tag(fetch_tag),
    .fetch_address(fetch_address),
    .ptr_req_valid(ptr_req_valid),
    .ptr_req_line(ptr_req_line),
    .ptr_req_cache_line(ptr_req_cache_line),
    .ptr_req_pop(ptr_req_pop),
    .fill_busy(fill_busy),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_data(read_data),
    .fill_done(fill_done),
    .fill_done_line(fill_done_line),
    .fill_done_tag(fill_done_tag),
    .fill_done_poison(fill_done_poison),
    .cache_clear(cache_clear),
    .ptr_pending(ptr_pending),
    .ptr_beat_valid(ptr_beat_valid),
    .ptr_beat_line(ptr_beat_line),
    .ptr_beat_index(ptr_beat_index),
    .ptr_beat_data(ptr_beat_data),
    .ptr_beat_poison(ptr_beat_poison)
  );

  svu_planner u_planner (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_kind(walk_kind),
    .walk_region(walk_region),
    .walk_gather(walk_gather),
    .walk_first_beat(walk_first_beat),
    .walk_num_beats(walk_num_beats),
    .walk_first(walk_first),
    .walk_start(walk_start),
    .walk_end(walk_end),
    .idx_base(idx_base),
    .val_base(val_base),
    .slot_free(slot_free),
    .slot_alloc_valid(slot_alloc_valid),
    .slot_alloc(slot_alloc),
    .line_valid(line_valid),
    .line_kind(line_kind),
    .line_slot(line_slot),
    .line_address(line_address),
    .line_pop(line_pop),
    .work_valid(work_valid),
    .work_ready(work_ready),
    .work(work),
    .dense_done(dense_done),
    .dense_stopped(dense_stopped)
  );

  svu_req_issue u_issue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ptr_valid(ptr_req_valid),
    .ptr_line(ptr_req_line),
    .ptr_cache_line(ptr_req_cache_line),
    .ptr_pop(ptr_req_pop),
    .line_valid(line_valid),
    .line_kind(line_kind),
    .line_slot(line_slot),
    .line_address(line_address),
    .line_pop(line_pop),
    .x_valid(x_valid),
    .x_ready(x_ready),
    .x(x),
    .tag_done_valid(tag_done_valid),
    .tag_done_index(tag_done_index),
    .table_write_valid(table_write_valid),
    .table_write_index(table_write_index),
    .table_write_entry(table_write_entry),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_tag(req_tag)
  );

  // a tag returns on the channel that it was sent to, so only its low five bits address
  // the bank
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_tag_channel
    assign table_read_index[channel] = tt_tag[channel][4:0];
    assign unused_read_channel[channel] = tt_tag[channel][6:5];
    assign tag_done_index[channel] = tag_done[channel][4:0];

    tag_done_own: assert property (@(posedge clk) disable iff (rst)
      !tag_done_valid[channel] || tag_done[channel][6:5] == 2'(channel));
  end

  svu_tag_table u_tag_table (
    .clk(clk),
    .scan_en(scan_en),
    .write_valid(table_write_valid),
    .write_index(table_write_index),
    .write_entry(table_write_entry),
    .read_index(table_read_index),
    .read_entry(tt_entry)
  );

endmodule
