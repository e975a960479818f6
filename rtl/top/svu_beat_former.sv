module svu_beat_former
  import svu_pkg::*;
  import svu_view_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             row_valid,
  output logic             row_ready,
  input  row_record_t      row,
  input  desc_t [3:0]      desc,

  input  logic             record_valid,
  output logic             record_ready,
  input  logic [3:0]       record_words,
  output logic             record_done,
  output logic             record_stopped,

  input  logic             col_valid,
  input  logic [3:0][68:0] col_data,
  output logic             col_pop,

  input  logic             val_valid,
  input  logic [3:0][64:0] val_data,
  output logic             val_pop,

  output logic             beat_valid,
  input  logic             beat_ready,
  output beat_t            beat
);

  localparam int PAIRS = 28;

  // element pairs (k, j) with k > j
  function automatic int pair(input int k, input int j);
    pair = k * (k - 1) / 2 + j;
  endfunction

  typedef struct packed {
    logic        first;
    logic        last;
    logic        record_end;
    logic [11:0] first_beat;
    logic [11:0] last_beat;
  } row_info_t;

  typedef struct packed {
    logic             last;
    logic [11:0]      row_first_beat;
    logic [11:0]      row_last_beat;
    logic             row_one_beat;
    logic             row_two_beats;
    logic [7:0][11:0] beat;
    logic [7:0][2:0]  lane;
    logic [7:0][31:0] val;
    logic [7:0]       error;
    logic [7:0]       new_segment;
    logic [7:0][2:0]  index;
    logic [7:0]       survivor;
    logic [3:0]       count;
    logic             cont;
    logic             merge;
    logic             open_first;
    logic             done_first;
    logic             tail_first;
    logic             stop;
    logic             index_error;
    logic [11:0]      error_from;
    logic             error_at_first;
  } group_t;

  // rows
  logic [2:0]  row_count;
  logic        row_queued;
  row_record_t row_head;
  logic        row_pop;

  svu_view_fifo #(
    .WIDTH($bits(row_record_t)),
    .DEPTH(4)
  ) u_rows (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(row_valid && row_ready),
    .push_data(row),
    .count(row_count),
    .pop_valid(row_queued),
    .pop(row_pop),
    .pop_data(row_head)
  );

  assign row_ready = (row_count != 3'd4);

  // word rows of each dense record. A record without words after the row's first one
  // closes a row whose walk was cut short
  logic [3:0] record_count;
  logic       record_queued;
  logic [3:0] record_head;
  logic       record_pop;
  logic       record_empty;
  logic [3:0] record_taken;
  logic       record_end;

  svu_view_fifo #(
    .WIDTH(4),
    .DEPTH(8)
  ) u_records (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(record_valid && record_ready),
    .push_data(record_words),
    .count(record_count),
    .pop_valid(record_queued),
    .pop(record_pop),
    .pop_data(record_head)
  );

  assign record_ready = (record_count != 4'd8);
  assign record_empty = record_queued && (record_head == '0);
  assign record_end = (record_taken + 4'd1 == record_head);

  // next row, with its column count looked up
  logic        next_valid;
  logic [11:0] next_first_beat;
  logic [11:0] next_last_beat;
  logic [23:0] next_num_cols;
  logic        next_empty;
  logic        next_take;
  logic        next_clk;

  assign row_pop = row_queued && (!next_valid || next_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (!next_valid || next_take) begin
      next_valid <= row_queued;
    end
  end

  svu_clk_gate u_next_gate (
    .clk         (clk),
    .enable      (row_pop),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_first_beat <= row_head.first_beat;
    next_last_beat <= row_head.last_beat;
    next_num_cols <= desc[row_head.region].num_cols;
    next_empty <= row_head.empty;
  end

  // a word row stage loads when the next stage loads or when it is empty, and empty
  // stages close up while the assembly stalls. The enables are registers, found from
  // the next state, because each drives a whole stage.
  logic advance;
  logic compare_load;
  logic rank_load;
  logic place_load;
  logic advance_next;
  logic compare_valid_next;
  logic rank_valid_next;
  logic place_valid_next;

  // take one word row of indices and values a cycle
  logic        row_open;
  logic [11:0] open_first_beat;
  logic [11:0] open_last_beat;
  logic [23:0] open_num_cols;
  logic        current_valid;
  logic [11:0] current_first_beat;
  logic [11:0] current_last_beat;
  logic [23:0] current_num_cols;
  logic        take_empty;
  logic        take_close;
  logic        take_words;
  logic        take;
  logic        words_last;
  logic        open_clk;

  assign current_valid = row_open || next_valid;
  assign current_first_beat = row_open ? open_first_beat : next_first_beat;
  assign current_last_beat = row_open ? open_last_beat : next_last_beat;
  assign current_num_cols = row_open ? open_num_cols : next_num_cols;
  assign words_last = col_data[0][67] || col_data[1][67] || col_data[2][67] || col_data[3][67];

  assign take_empty = compare_load && !row_open && next_valid && next_empty;
  assign take_close = compare_load && row_open && record_empty;
  assign take_words = compare_load && current_valid && !(!row_open && next_empty) && !record_empty
                      && col_valid && val_valid;
  assign take = take_empty || take_close || take_words;
  assign record_pop = take_empty || take_close || (take_words && record_end);
  assign col_pop = take_words;
  assign val_pop = take_words;
  assign next_take = take && !row_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_open <= 1'b0;
    end else if (take) begin
      row_open <= take_words && !words_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_taken <= '0;
    end else if (take_words) begin
      record_taken <= record_end ? 4'd0 : record_taken + 4'd1;
    end
  end

  svu_clk_gate u_open_gate (
    .clk         (clk),
    .enable      (next_take),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_first_beat <= next_first_beat;
    open_last_beat <= next_last_beat;
    open_num_cols <= next_num_cols;
  end

  // column compares
  logic             compare_valid;
  row_info_t        compare_info;
  logic [7:0]       compare_over;
  logic [7:0]       compare_range_high_lt;
  logic [7:0]       compare_range_high_eq;
  logic [7:0]       compare_range_low_lt;
  logic [7:0][11:0] compare_beat;
  logic [7:0][2:0]  compare_lane;
  logic [PAIRS-1:0] compare_ge;
  logic [PAIRS-1:0] compare_eq;
  logic [PAIRS-1:0] compare_lane_eq;
  logic [7:0][31:0] compare_val;
  logic [7:0]       compare_element;
  logic [7:0]       compare_index_poison;
  logic [7:0]       compare_value_poison;
  logic [7:0][31:0] column;
  logic             compare_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= compare_valid_next;
    end
  end

  // each word row stage loads through one clock gate on its registered enable
  svu_clk_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_load),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_info.first <= !row_open;
    compare_info.last <= take_empty || take_close || words_last;
    compare_info.record_end <= take_empty || take_close || record_end;
    compare_info.first_beat <= current_first_beat;
    compare_info.last_beat <= current_last_beat;
  end

  for (genvar k = 0; k < 8; k++) begin : g_compare
    assign column[k] = col_data[k / 2][32 * (k % 2) +: 32];

    always_ff @(posedge compare_clk) begin
      compare_val[k] <= val_data[k / 2][32 * (k % 2) +: 32];
      compare_element[k] <= take_words && col_data[k / 2][65 + k % 2];
      compare_index_poison[k] <= col_data[k / 2][64];
      compare_value_poison[k] <= val_data[k / 2][64];
      compare_over[k] <= (column[k][31:15] != '0) || (column[k][14:3] > current_last_beat);
      compare_range_high_lt[k] <= (column[k][31:24] == '0) && (column[k][23:12] < current_num_cols[23:12]);
      compare_range_high_eq[k] <= (column[k][31:24] == '0) && (column[k][23:12] == current_num_cols[23:12]);
      compare_range_low_lt[k] <= (column[k][11:0] < current_num_cols[11:0]);
      compare_beat[k] <= column[k][14:3];
      compare_lane[k] <= column[k][2:0];
    end

    for (genvar j = 0; j < k; j++) begin : g_pair
      always_ff @(posedge compare_clk) begin
        compare_ge[pair(k, j)] <= (column[k][14:3] >= column[j][14:3]);
        compare_eq[pair(k, j)] <= (column[k][14:3] == column[j][14:3]);
        compare_lane_eq[pair(k, j)] <= (column[k][2:0] == column[j][2:0]);
      end
    end
  end

  // elements before the first stop, and the largest beat among them. at_least is flat,
  // bit 8k + j for the elements k and j
  logic [63:0] at_least;
  logic [7:0]  stop;
  logic [7:0]  active;
  logic [7:0]  largest;
  logic [7:0]  candidate;
  logic [11:0] active_max;
  logic        index_stop;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        if (k > j) begin
          at_least[8 * k + j] = compare_ge[pair(k, j)];
        end else if (k < j) begin
          at_least[8 * k + j] = !compare_ge[pair(j, k)] || compare_eq[pair(j, k)];
        end else begin
          at_least[8 * k + j] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    index_stop = 1'b0;
    for (int k = 0; k < 8; k++) begin
      stop[k] = compare_element[k] && (compare_over[k] || compare_index_poison[k]);
      active[k] = compare_element[k] && !stop[k] && !seen;
      if (stop[k] && !seen) begin
        index_stop = compare_index_poison[k];
      end
      seen = seen || stop[k];
    end
    for (int k = 0; k < 8; k++) begin
      largest[k] = active[k];
      candidate[k] = active[k] && (compare_range_high_lt[k] || (compare_range_high_eq[k] && compare_range_low_lt[k]));
      for (int j = 0; j < 8; j++) begin
        if (active[j] && !at_least[8 * k + j]) begin
          largest[k] = 1'b0;
          if (j < k) begin
            candidate[k] = 1'b0;
          end
        end
      end
    end
    active_max = '0;
    for (int k = 0; k < 8; k++) begin
      if (largest[k]) begin
        active_max = active_max | compare_beat[k];
      end
    end
  end

  logic             rank_valid;
  row_info_t        rank_info;
  logic [7:0][11:0] rank_beat;
  logic [7:0][2:0]  rank_lane;
  logic [PAIRS-1:0] rank_eq;
  logic [PAIRS-1:0] rank_lane_eq;
  logic [7:0][31:0] rank_val;
  logic [7:0]       rank_value_poison;
  logic [7:0]       rank_candidate;
  logic [11:0]      rank_max;
  logic             rank_any_active;
  logic             rank_any_stop;
  logic             rank_index_stop;
  logic             rank_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= rank_valid_next;
    end
  end

  svu_clk_gate u_rank_gate (
    .clk         (clk),
    .enable      (rank_load),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    rank_info <= compare_info;
    rank_beat <= compare_beat;
    rank_lane <= compare_lane;
    rank_eq <= compare_eq;
    rank_lane_eq <= compare_lane_eq;
    rank_val <= compare_val;
    rank_value_poison <= compare_value_poison;
    rank_candidate <= candidate;
    rank_max <= active_max;
    rank_any_active <= (active != '0);
    rank_any_stop <= (stop != '0);
    rank_index_stop <= index_stop;
  end

  // beat being formed, carried across the word rows of a row
  logic [11:0] cursor;
  logic        stopped;
  logic [11:0] cursor_in;
  logic        stopped_in;
  logic [11:0] cursor_out;
  logic [7:0]  placed;

  assign cursor_in = rank_info.first ? rank_info.first_beat : cursor;
  assign stopped_in = rank_info.first ? 1'b0 : stopped;
  assign cursor_out = (!stopped_in && rank_any_active && (rank_max > cursor_in)) ? rank_max : cursor_in;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      placed[k] = !stopped_in && rank_candidate[k] && (rank_beat[k] >= cursor_in);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cursor <= '0;
      stopped <= 1'b0;
    end else if (place_load && rank_valid) begin
      cursor <= cursor_out;
      stopped <= stopped_in || rank_any_stop;
    end
  end

  // records examined, each with whether its row had stopped by its last word row
  logic record_examined;

  assign record_examined = place_load && rank_valid && rank_info.record_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_done <= 1'b0;
      record_stopped <= 1'b0;
    end else begin
      record_done <= record_examined;
      record_stopped <= record_examined && (stopped_in || rank_any_stop);
    end
  end

  logic             place_valid;
  logic             place_first;
  logic             place_last;
  logic [11:0]      place_first_beat;
  logic [11:0]      place_last_beat;
  logic [7:0][11:0] place_beat;
  logic [7:0][2:0]  place_lane;
  logic [PAIRS-1:0] place_eq;
  logic [PAIRS-1:0] place_lane_eq;
  logic [7:0][31:0] place_val;
  logic [7:0]       place_value_poison;
  logic [7:0]       place_mask;
  logic             place_stop;
  logic             place_error;
  logic [11:0]      place_error_from;
  logic             place_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= place_valid_next;
    end
  end

  svu_clk_gate u_place_gate (
    .clk         (clk),
    .enable      (place_load),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_first <= rank_info.first;
    place_last <= rank_info.last;
    place_first_beat <= rank_info.first_beat;
    place_last_beat <= rank_info.last_beat;
    place_beat <= rank_beat;
    place_lane <= rank_lane;
    place_eq <= rank_eq;
    place_lane_eq <= rank_lane_eq;
    place_val <= rank_val;
    place_value_poison <= rank_value_poison;
    place_mask <= placed;
    place_stop <= !stopped_in && rank_any_stop;
    place_error <= !stopped_in && rank_any_stop && rank_index_stop;
    place_error_from <= cursor_out;
  end

  // segments of placed elements that share a beat, and the last writer of each lane
  group_t          formed;
  logic [7:0]      formed_new_segment;
  logic [7:0][2:0] formed_index;
  logic [7:0]      formed_survivor;
  logic [3:0]      seen_segments;
  logic [11:0]     first_placed;
  logic [11:0]     last_placed;
  logic            placed_any;
  logic [11:0]     placed_last;
  logic            open_before;

  always_comb begin
    seen_segments = '0;
    first_placed = '0;
    last_placed = '0;
    formed.last = place_last;
    formed.row_first_beat = place_first_beat;
    formed.row_last_beat = place_last_beat;
    formed.row_one_beat = (place_first_beat == place_last_beat);
    formed.row_two_beats = (place_first_beat + 12'd1 == place_last_beat);
    formed.beat = place_beat;
    formed.lane = place_lane;
    formed.val = place_val;
    formed.error = place_mask & place_value_poison;
    formed.stop = place_stop;
    formed.index_error = place_error;
    formed.error_from = place_error_from;
    formed.error_at_first = (place_first_beat >= place_error_from);
    for (int k = 0; k < 8; k++) begin
      formed_new_segment[k] = place_mask[k];
      for (int j = 0; j < k; j++) begin
        if (place_mask[j] && place_eq[pair(k, j)]) begin
          formed_new_segment[k] = 1'b0;
        end
      end
      if (formed_new_segment[k] && (seen_segments == '0)) begin
        first_placed = place_beat[k];
      end
      if (place_mask[k]) begin
        last_placed = place_beat[k];
      end
      seen_segments = seen_segments + 4'(formed_new_segment[k]);
      formed_index[k] = 3'(seen_segments - 4'd1);
    end
    formed.new_segment = formed_new_segment;
    formed.index = formed_index;
    formed.count = seen_segments;
    for (int k = 0; k < 8; k++) begin
      formed_survivor[k] = place_mask[k];
      for (int j = k + 1; j < 8; j++) begin
        if (place_mask[j] && place_eq[pair(j, k)] && place_lane_eq[pair(j, k)]) begin
          formed_survivor[k] = 1'b0;
        end
      end
    end
    formed.survivor = formed_survivor;

    // the beat left open by the earlier word rows of the row is the last one placed,
    // so the first step of the assembly is decided here
    formed.cont = open_before && (seen_segments != '0) && (first_placed == placed_last);
    formed.merge = formed.cont && (seen_segments == 4'd1);
    formed.open_first = (seen_segments != '0) && !formed.merge;
    formed.done_first = (seen_segments <= 4'd1) || (formed.cont && (seen_segments == 4'd2));
    formed.tail_first = !formed.open_first && (place_last || place_stop);
  end

  assign open_before = !place_first && placed_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      placed_any <= 1'b0;
    end else if (advance && place_valid) begin
      placed_any <= open_before || (place_mask != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && place_valid && (place_mask != '0)) begin
      placed_last <= last_placed;
    end
  end

  // two word rows wait for the assembly in a small queue. Its write side depends only on
  // registers, so the stages above move on registered enables.
  group_t [1:0] waiting;
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   waiting_count;
  logic [1:0]   waiting_next;
  logic         incoming;
  logic         group_valid;
  group_t       group;
  logic         consume;

  // fields of the head word row that are read element by element
  logic [7:0][11:0] group_beat;
  logic [7:0][2:0]  group_lane;
  logic [7:0][31:0] group_val;
  logic [7:0]       group_error;
  logic [7:0]       group_new_segment;
  logic [7:0][2:0]  group_index;
  logic [7:0]       group_survivor;

  assign incoming = advance && place_valid;
  assign group_valid = (waiting_count != '0);
  assign group = waiting[read_slot];
  assign group_beat = group.beat;
  assign group_lane = group.lane;
  assign group_val = group.val;
  assign group_error = group.error;
  assign group_new_segment = group.new_segment;
  assign group_index = group.index;
  assign group_survivor = group.survivor;
  assign waiting_next = waiting_count + 2'(incoming) - 2'(consume);

  assign advance_next = (waiting_next != 2'd2);
  assign place_valid_next = place_load ? rank_valid : place_valid;
  assign rank_valid_next = rank_load ? compare_valid : rank_valid;
  assign compare_valid_next = compare_load ? take : compare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      advance <= 1'b0;
      place_load <= 1'b1;
      rank_load <= 1'b1;
      compare_load <= 1'b1;
    end else begin
      waiting_count <= waiting_next;
      advance <= advance_next;
      place_load <= advance_next || !place_valid_next;
      rank_load <= advance_next || !place_valid_next || !rank_valid_next;
      compare_load <= advance_next || !place_valid_next || !rank_valid_next || !compare_valid_next;
      if (incoming) begin
        write_slot <= !write_slot;
      end
      if (consume) begin
        read_slot <= !read_slot;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_waiting
    logic waiting_load;
    logic waiting_clk;

    assign waiting_load = incoming && (write_slot == 1'(i));

    svu_clk_gate u_gate (
      .clk         (clk),
      .enable      (waiting_load),
      .test_enable (scan_en),
      .gated_clk   (waiting_clk)
    );

    always_ff @(posedge waiting_clk) begin
      waiting[i] <= formed;
    end
  end

  // beat assembly and zero fill
  logic             busy;
  logic             flushing;
  logic             flush_sent;
  logic             row_ended;
  logic [11:0]      next_beat;
  logic [11:0]      last_beat;
  logic             at_last;
  logic             open;
  logic [11:0]      open_beat;
  logic             gap;
  logic [7:0][31:0] open_data;
  logic [7:0]       open_lanes;
  logic             open_error;
  logic             error_valid;
  logic [11:0]      error_from;
  logic [3:0]       segment_ptr;

  logic             handoff;
  logic             start;
  logic [11:0]      next_beat_now;
  logic             open_now;
  logic [3:0]       segment_now;
  logic             gap_now;
  logic             first_step;
  logic [1:0]       error_reached_slot;
  logic             error_reached;
  logic             cont;
  logic [2:0]       choose;
  logic [7:0]       first_hit;
  logic [7:0][31:0] first_data;
  logic             first_error;
  logic [7:0]       chosen_hit;
  logic [7:0][31:0] chosen_data;
  logic             chosen_error;
  logic [11:0]      chosen_beat;
  logic             can_emit;
  logic             emit;
  beat_t            emitted;
  logic [7:0][31:0] emitted_data;
  logic [1:0]       beat_count;

  assign can_emit = (beat_count != 2'd2);

  // the next row's first word row opens its beat in the cycle that sends the last beat of
  // the row before, unless it would send a beat itself. start looks only at registers,
  // because once row_ended is set the head word row begins a row.
  assign handoff = flushing && row_ended && at_last && can_emit && group_valid && !group.tail_first;
  assign start = group_valid && (!busy || row_ended);
  assign next_beat_now = start ? group.row_first_beat : next_beat;
  assign open_now = !start && open;
  assign segment_now = start ? 4'd0 : segment_ptr;
  assign gap_now = !start && gap;
  assign first_step = (segment_now == '0);

  // the index error's beat compare comes from registers, ahead of the start select
  assign error_reached_slot[0] = (next_beat >= waiting[0].error_from);
  assign error_reached_slot[1] = (next_beat >= waiting[1].error_from);
  assign error_reached = start ? group.error_at_first : error_reached_slot[read_slot];
  assign cont = first_step && group.cont;
  assign choose = cont ? 3'd1 : segment_now[2:0];

  always_comb begin
    first_hit = '0;
    first_data = '0;
    first_error = 1'b0;
    chosen_hit = '0;
    chosen_data = '0;
    chosen_error = 1'b0;
    chosen_beat = '0;
    for (int k = 0; k < 8; k++) begin
      if (group_index[k] == 3'd0) begin
        first_error = first_error || group_error[k];
      end
      if (group_index[k] == choose) begin
        chosen_error = chosen_error || group_error[k];
        if (group_new_segment[k]) begin
          chosen_beat = chosen_beat | group_beat[k];
        end
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (group_survivor[k] && (group_lane[k] == 3'(lane))) begin
          if (group_index[k] == 3'd0) begin
            first_hit[lane] = 1'b1;
            first_data[lane] = first_data[lane] | group_val[k];
          end
          if (group_index[k] == choose) begin
            chosen_hit[lane] = 1'b1;
            chosen_data[lane] = chosen_data[lane] | group_val[k];
          end
        end
      end
    end
  end

  // one action a cycle, a tail beat, a zero beat before the open one or one segment
  logic        act_flush;
  logic        act_gap;
  logic        act_segment;
  logic        segment_merge;
  logic        segment_open;
  logic        segment_done;
  logic [3:0]  segment_after;
  logic        close;
  logic        tail;
  logic        tail_last;
  logic        tail_error;
  logic        flush_only;
  logic        flush_hit;
  logic        flush_error;
  logic        next_is_last;
  logic        open_is_last;

  assign act_flush = flushing;
  assign flush_only = act_flush && !handoff;
  assign act_gap = group_valid && !act_flush && open_now && gap_now;
  assign act_segment = group_valid && !act_flush && !(open_now && gap_now);
  assign segment_merge = first_step && group.merge;
  assign segment_open = !first_step || group.open_first;
  assign segment_after = {1'b0, choose} + 4'd1;
  assign segment_done = first_step ? group.done_first : (segment_after == group.count);
  assign close = segment_open && open_now;

  // the last word row of a row that opens nothing sends the first tail beat at once
  assign tail = first_step && group.tail_first;
  assign tail_last = start ? group.row_one_beat : at_last;
  assign tail_error = (open_now && (open_error || (segment_merge && first_error)))
                      || (group.index_error && error_reached);

  assign flush_hit = open && (next_beat == open_beat);
  assign flush_error = (error_valid && (next_beat >= error_from)) || (flush_hit && open_error);

  // at_last tracks next_beat == last_beat, so the hand-off needs no beat compare
  assign next_is_last = (next_beat + 12'd1 == last_beat);
  assign open_is_last = (open_beat + 12'd1 == last_beat);

  always_comb begin
    emit = 1'b0;
    consume = 1'b0;
    emitted.last = 1'b0;
    emitted.err = 1'b0;
    emitted_data = '0;
    if (act_flush) begin
      emit = can_emit && !flush_sent;
      consume = group_valid && !row_ended;
      emitted.last = at_last;
      emitted.err = flush_error;
      for (int lane = 0; lane < 8; lane++) begin
        if (flush_hit && !flush_error && open_lanes[lane]) begin
          emitted_data[lane] = open_data[lane];
        end
      end
    end else if (act_gap) begin
      emit = can_emit;
    end else if (act_segment) begin
      emitted.last = tail && tail_last;
      emitted.err = tail ? tail_error : (open_error || (cont && first_error));
      for (int lane = 0; lane < 8; lane++) begin
        if (!emitted.err && open_now) begin
          if (cont && first_hit[lane]) begin
            emitted_data[lane] = first_data[lane];
          end else if (open_lanes[lane]) begin
            emitted_data[lane] = open_data[lane];
          end
        end
      end
      if (close || tail) begin
        emit = can_emit;
        consume = can_emit && segment_done;
      end else begin
        consume = segment_done;
      end
    end
    if (handoff) begin
      consume = segment_done;
    end
    emitted.data = emitted_data;
  end

  // the segment step takes effect only when its beat could be written
  logic step;
  logic row_done;

  assign step = (act_segment && (!(close || tail) || can_emit)) || handoff;
  assign row_done = act_flush && (flush_sent || (emit && at_last)) && (row_ended || (consume && group.last));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      flushing <= 1'b0;
      flush_sent <= 1'b0;
      row_ended <= 1'b0;
      open <= 1'b0;
      gap <= 1'b0;
      error_valid <= 1'b0;
      segment_ptr <= '0;
    end else begin
      if (flush_only) begin
        if (row_done) begin
          busy <= 1'b0;
          flushing <= 1'b0;
          flush_sent <= 1'b0;
          row_ended <= 1'b0;
          open <= 1'b0;
        end else begin
          if (emit && at_last) begin
            flush_sent <= 1'b1;
          end
          if (consume && group.last) begin
            row_ended <= 1'b1;
          end
        end
      end else if (act_gap) begin
        if (emit) begin
          gap <= (next_beat_now + 12'd1 != open_beat);
        end
      end else if (step) begin
        if (start) begin
          flushing <= 1'b0;
          flush_sent <= 1'b0;
          row_ended <= 1'b0;
        end
        busy <= !(tail && tail_last && group.last);
        if (tail) begin
          open <= 1'b0;
          flushing <= !(tail_last && group.last);
          flush_sent <= tail_last && !group.last;
          row_ended <= group.last && !tail_last;
          error_valid <= group.index_error;
        end else begin
          if (segment_open) begin
            open <= 1'b1;
            gap <= ((open_now ? open_beat + 12'd1 : next_beat_now) != chosen_beat);
          end else if (start) begin
            open <= 1'b0;
          end
          if (start) begin
            error_valid <= 1'b0;
          end
          if (consume && (group.last || group.stop)) begin
            flushing <= 1'b1;
            row_ended <= group.last;
            error_valid <= group.index_error;
          end
        end
        segment_ptr <= consume ? 4'd0 : segment_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_only) begin
      if (emit) begin
        next_beat <= next_beat + 12'd1;
        at_last <= next_is_last;
      end
    end else if (act_gap) begin
      if (emit) begin
        next_beat <= next_beat_now + 12'd1;
        at_last <= next_is_last;
      end
    end else if (step) begin
      if (start) begin
        last_beat <= group.row_last_beat;
      end
      if (close) begin
        next_beat <= open_beat + 12'd1;
        at_last <= open_is_last;
      end else if (tail) begin
        next_beat <= next_beat_now + 12'd1;
        at_last <= start ? group.row_two_beats : next_is_last;
      end else begin
        next_beat <= next_beat_now;
        if (start) begin
          at_last <= group.row_one_beat;
        end
      end
      if (segment_merge) begin
        open_lanes <= open_lanes | first_hit;
        open_error <= open_error || first_error;
      end else if (segment_open) begin
        open_beat <= chosen_beat;
        open_lanes <= chosen_hit;
        open_error <= chosen_error;
      end
      if (group.index_error) begin
        error_from <= group.error_from;
      end
    end
  end

  // open beat data, one clock gate a lane. A merge loads only the lanes that the first
  // segment hits
  for (genvar lane = 0; lane < 8; lane++) begin : g_open_lane
    logic lane_load;
    logic lane_clk;

    assign lane_load = step && (segment_merge ? first_hit[lane] : segment_open);

    svu_clk_gate u_gate (
      .clk         (clk),
      .enable      (lane_load),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      open_data[lane] <= segment_merge ? first_data[lane] : chosen_data[lane];
    end
  end

  // beats of dense rows
  svu_view_fifo #(
    .WIDTH($bits(beat_t)),
    .DEPTH(2)
  ) u_beats (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(emit),
    .push_data(emitted),
    .count(beat_count),
    .pop_valid(beat_valid),
    .pop(beat_valid && beat_ready),
    .pop_data(beat)
  );

endmodule
