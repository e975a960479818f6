module svu_planner
  import svu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         walk_valid,
  output logic                         walk_ready,
  input  job_kind_e                    walk_kind,
  input  logic [1:0]                   walk_region,
  input  logic                         walk_gather,
  input  logic [10:0]                  walk_first_beat,
  input  logic [8:0]                   walk_num_beats,
  input  logic                         walk_first,
  input  logic [31:0]                  walk_start,
  input  logic [31:0]                  walk_end,
  input  logic [NUM_REGIONS-1:0][27:0] idx_base,
  input  logic [NUM_REGIONS-1:0][27:0] val_base,

  input  logic [NUM_SLOTS-1:0]         slot_free,
  output logic                         slot_alloc_valid,
  output logic [6:0]                   slot_alloc,

  output logic                         line_valid,
  output tag_kind_e                    line_kind,
  output logic [6:0]                   line_slot,
  output logic [27:0]                  line_address,
  input  logic                         line_pop,

  output logic                         work_valid,
  input  logic                         work_ready,
  output work_t                        work,
  input  logic                         dense_done,
  input  logic                         dense_stopped
);

  typedef enum logic [2:0] {
    BOUND_IDLE,
    BOUND_LOW_CLAMP,
    BOUND_HIGH,
    BOUND_HIGH_CLAMP,
    BOUND_COUNT
  } bound_state_e;

  // chunk bounds of the walked job
  bound_state_e bound_state;
  job_kind_e    row_kind;
  logic [1:0]   row_region;
  logic         row_gather;
  logic [10:0]  row_first_beat;
  logic [8:0]   row_num_beats;
  logic         row_first;
  logic [32:0]  row_end;
  logic [32:0]  chunk_low;
  logic [32:0]  chunk_high;
  logic         chunk_first;
  logic         chunk_last;
  logic         row_dense;
  logic         continuing;
  logic         accept;
  logic [6:0]   chunk_span;
  logic [2:0]   chunk_last_line;
  logic [2:0]   chunk_line_count;
  logic [2:0]   chunk_output_count;
  work_kind_e   chunk_kind;

  // dense records not yet examined by the view, and those of earlier rows among them
  logic [4:0]   unresolved;
  logic [4:0]   earlier;
  logic [4:0]   row_unresolved;
  logic         row_stopped;
  logic         dense_hold;

  // chunk ready for allocation
  logic         chunk_valid;
  work_t        chunk_work;
  logic [2:0]   chunk_index_count;
  logic [2:0]   chunk_data_count;
  logic [27:0]  chunk_index_line;
  logic [27:0]  chunk_value_line;

  // record under allocation
  logic         building;
  work_t        record;
  logic [2:0]   index_count;
  logic [2:0]   data_count;
  logic [2:0]   index_done;
  logic [2:0]   data_done;
  logic [27:0]  index_line;
  logic [27:0]  value_line;
  logic         record_dense;
  logic         steps_done;
  logic         index_step;
  logic         line_step;
  logic         slot_valid;
  logic [6:0]   slot_index;
  logic         allocate;
  logic         last_step;
  logic         work_free;
  logic         hand_over;
  logic         finish;
  logic         load_record;
  logic         line_queue_full;
  tag_kind_e    line_push_kind;

  // record passed on, valid a cycle later
  logic         work_staged;

  // slot lists of the record with the new slot
  logic [4:0][6:0] index_slots;
  logic [3:0][6:0] data_slots;

  // gated clocks
  logic            row_clk;
  logic            low_load;
  logic [32:0]     low_next;
  logic            low_clk;
  logic            high_load;
  logic [32:0]     high_next;
  logic            high_clk;
  logic            chunk_build;
  logic            chunk_clk;
  logic            record_clk;
  logic            index_load;
  logic            index_clk;
  logic            value_load;
  logic            value_clk;
  logic            work_load;
  logic            work_clk;

  // bounds
  assign row_dense = row_kind == JOB_NORMAL && !row_gather;
  assign continuing = row_dense && !chunk_last;
  assign walk_ready = bound_state == BOUND_IDLE || (bound_state == BOUND_COUNT && !chunk_valid && !continuing);
  assign accept = walk_valid && walk_ready;

  // a dense row keeps at most one record beyond the last one examined, and the record
  // after a stop is left empty and closes the row. A row also waits while the count of
  // unexamined records is full, so that it never wraps
  assign row_unresolved = unresolved - earlier;
  assign dense_hold = row_dense && ((!row_stopped && row_unresolved > 5'd1) || unresolved == '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      unresolved <= '0;
      earlier <= '0;
      row_stopped <= 1'b0;
    end else begin
      unresolved <= unresolved + 5'(chunk_build && row_dense) - 5'(dense_done);
      if (accept) begin
        earlier <= unresolved + 5'(chunk_build && row_dense) - 5'(dense_done);
        row_stopped <= 1'b0;
      end else if (dense_done) begin
        if (earlier != '0) begin
          earlier <= earlier - 5'd1;
        end else if (dense_stopped) begin
          row_stopped <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bound_state <= BOUND_IDLE;
    end else if (accept) begin
      if (walk_kind != JOB_NORMAL) begin
        bound_state <= BOUND_COUNT;
      end else if (walk_gather) begin
        bound_state <= BOUND_LOW_CLAMP;
      end else begin
        bound_state <= BOUND_HIGH_CLAMP;
      end
    end else begin
      case (bound_state)
        BOUND_LOW_CLAMP: begin
          bound_state <= BOUND_HIGH;
        end
        BOUND_HIGH: begin
          bound_state <= BOUND_HIGH_CLAMP;
        end
        BOUND_HIGH_CLAMP: begin
          if (!dense_hold) begin
            bound_state <= BOUND_COUNT;
          end
        end
        BOUND_COUNT: begin
          if (!chunk_valid) begin
            if (continuing) begin
              bound_state <= BOUND_HIGH;
            end else begin
              bound_state <= BOUND_IDLE;
            end
          end
        end
        default: begin
          bound_state <= BOUND_IDLE;
        end
      endcase
    end
  end

  // a gather record starts 8 elements a beat into the row and ends 8 elements a beat
  // later. A dense record ends with the fourth index line that it touches. Both stop at
  // the row's end, and a row that ends before its start is empty
  svu_clk_gate u_row_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_kind <= walk_kind;
    row_region <= walk_region;
    row_gather <= walk_gather;
    row_first_beat <= walk_first_beat;
    row_num_beats <= walk_num_beats;
    row_first <= walk_first;
    row_end <= {1'b0, walk_end};
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      chunk_first <= 1'b1;
    end else if (bound_state == BOUND_COUNT && !chunk_valid) begin
      chunk_first <= 1'b0;
    end
    if (bound_state == BOUND_HIGH_CLAMP && !dense_hold) begin
      chunk_last <= row_gather || row_end <= chunk_high || row_stopped;
    end
  end

  // the clamps load in their whole state and keep the bound where the row end lies beyond
  // it, so each gate opens on the state alone
  always_comb begin
    low_load = 1'b0;
    low_next = chunk_high;
    high_load = 1'b0;
    high_next = chunk_high;
    if (accept) begin
      if (walk_kind != JOB_NORMAL) begin
        low_load = 1'b1;
        low_next = '0;
        high_load = 1'b1;
        high_next = '0;
      end else if (walk_gather) begin
        low_load = 1'b1;
        low_next = {1'b0, walk_start} + {19'b0, walk_first_beat, 3'b0};
      end else begin
        low_load = 1'b1;
        low_next = {1'b0, walk_start};
        high_load = 1'b1;
        high_next = {{1'b0, walk_start[31:4]} + 29'd4, 4'b0};
      end
    end else begin
      case (bound_state)
        BOUND_LOW_CLAMP: begin
          low_load = 1'b1;
          low_next = (row_end < chunk_low) ? row_end : chunk_low;
        end
        BOUND_HIGH: begin
          high_load = 1'b1;
          if (row_gather) begin
            high_next = chunk_low + {21'b0, row_num_beats, 3'b0};
          end else begin
            high_next = {chunk_low[32:4] + 29'd4, 4'b0};
          end
        end
        BOUND_HIGH_CLAMP: begin
          high_load = !dense_hold;
          if (row_end <= chunk_low || row_stopped) begin
            high_next = chunk_low;
          end else if (row_end < chunk_high) begin
            high_next = row_end;
          end
        end
        BOUND_COUNT: begin
          low_load = !chunk_valid;
        end
        default: begin
        end
      endcase
    end
  end

  svu_clk_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    chunk_low <= low_next;
  end

  svu_clk_gate u_high_gate (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    chunk_high <= high_next;
  end

  // line and slot counts, at most 64 elements apart
  assign chunk_span = chunk_high[6:0] - chunk_low[6:0];
  assign chunk_last_line = chunk_high[6:4] - {2'b0, chunk_high[3:0] == 4'd0};
  assign chunk_line_count = chunk_span == 7'd0 ? 3'd0 : chunk_last_line - chunk_low[6:4] + 3'd1;
  assign chunk_output_count = chunk_span[6:4] + {2'b0, chunk_span[3:0] != 4'd0};

  always_comb begin
    case (row_kind)
      JOB_ERROR: chunk_kind = WORK_ERROR;
      JOB_ZERO: chunk_kind = WORK_ZERO;
      default: begin
        if (row_gather) begin
          chunk_kind = WORK_GATHER;
        end else begin
          chunk_kind = WORK_DENSE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
    end else if (bound_state == BOUND_COUNT && !chunk_valid) begin
      chunk_valid <= 1'b1;
    end else if (load_record) begin
      chunk_valid <= 1'b0;
    end
  end

  assign chunk_build = (bound_state == BOUND_COUNT) && !chunk_valid;

  svu_clk_gate u_chunk_gate (
    .clk         (clk),
    .enable      (chunk_build),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_work <= '0;
    chunk_work.kind <= chunk_kind;
    chunk_work.region <= row_region;
    chunk_work.first_beat <= row_first_beat;
    chunk_work.num_beats <= row_num_beats;
    chunk_work.elem_lo <= chunk_low[31:0];
    chunk_work.elem_hi <= chunk_high[31:0];
    chunk_work.first_chunk <= row_dense ? chunk_first : row_first;
    chunk_work.last_chunk <= chunk_last || !row_dense;
    chunk_index_count <= chunk_line_count;
    chunk_data_count <= row_gather ? chunk_output_count : chunk_line_count;
    chunk_index_line <= idx_base[row_region] + chunk_low[31:4];
    chunk_value_line <= val_base[row_region] + chunk_low[31:4];
  end

  // slot allocation, one a cycle in record order
  svu_req_free_list #(
    .INDEX_BITS(7)
  ) u_slot_free (
    .clk(clk),
    .rst(rst),
    .release_mask(slot_free),
    .take(allocate),
    .head_valid(slot_valid),
    .head_index(slot_index)
  );

  // a dense record takes index and value line i in turn. A gather record takes its index
  // lines, then its output slots, which are filled by x reads and need no line read
  assign record_dense = record.kind == WORK_DENSE;
  assign steps_done = index_done == index_count && data_done == data_count;
  assign index_step = record_dense ? index_done == data_done : index_done != index_count;
  assign line_step = index_step || record_dense;
  assign allocate = building && !steps_done && slot_valid && !(line_step && line_queue_full);

  // the last step of a record with slots is always a data slot
  assign last_step = !index_step && data_done + 3'd1 == data_count;

  // a record is passed on with its last allocation, so that the next record allocates in
  // the following cycle. A record that finds the work register taken waits complete and
  // is passed on later
  assign work_free = !work_staged && (!work_valid || work_ready);
  assign hand_over = allocate && last_step && work_free;
  assign finish = building && steps_done && work_free;
  assign load_record = chunk_valid && (!building || finish || hand_over);

  always_ff @(posedge clk) begin
    if (rst) begin
      building <= 1'b0;
    end else if (load_record) begin
      building <= 1'b1;
    end else if (finish || hand_over) begin
      building <= 1'b0;
    end
  end

  // slot lists with the new slot in place
  always_comb begin
    index_slots = record.idx_slot;
    index_slots[index_done] = slot_index;
    data_slots = record.data_slot;
    data_slots[data_done[1:0]] = slot_index;
  end

  // record fields, index steps and data steps, each behind its own clock gate
  svu_clk_gate u_record_gate (
    .clk         (clk),
    .enable      (load_record),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record.kind <= chunk_work.kind;
    record.region <= chunk_work.region;
    record.first_beat <= chunk_work.first_beat;
    record.num_beats <= chunk_work.num_beats;
    record.elem_lo <= chunk_work.elem_lo;
    record.elem_hi <= chunk_work.elem_hi;
    record.first_chunk <= chunk_work.first_chunk;
    record.last_chunk <= chunk_work.last_chunk;
    index_count <= chunk_index_count;
    data_count <= chunk_data_count;
  end

  assign index_load = load_record || (allocate && index_step);

  svu_clk_gate u_index_gate (
    .clk         (clk),
    .enable      (index_load),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (load_record) begin
      record.idx_slot <= chunk_work.idx_slot;
      index_line <= chunk_index_line;
      index_done <= '0;
    end else begin
      record.idx_slot <= index_slots;
      index_line <= index_line + 28'd1;
      index_done <= index_done + 3'd1;
    end
  end

  assign value_load = load_record || (allocate && !index_step);

  svu_clk_gate u_value_gate (
    .clk         (clk),
    .enable      (value_load),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (load_record) begin
      record.data_slot <= chunk_work.data_slot;
      value_line <= chunk_value_line;
      data_done <= '0;
    end else begin
      record.data_slot <= data_slots;
      value_line <= value_line + 28'd1;
      data_done <= data_done + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_alloc_valid <= 1'b0;
    end else begin
      slot_alloc_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    slot_alloc <= slot_index;
  end

  // line reads for the issue stage
  always_comb begin
    if (index_step) begin
      line_push_kind = TAG_IDX;
    end else begin
      line_push_kind = TAG_LINE;
    end
  end

  svu_req_fifo #(
    .WIDTH(37),
    .ADDRESS_BITS(2)
  ) u_line_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(allocate && line_step),
    .push_data({line_push_kind, slot_index, index_step ? index_line : value_line}),
    .pop(line_pop),
    .valid(line_valid),
    .full(line_queue_full),
    .head({line_kind, line_slot, line_address})
  );

  // finished records. A record handed over with its last slot shows valid a cycle later,
  // so that slot_alloc reaches the reassembly before the view can look at the slot
  always_ff @(posedge clk) begin
    if (rst) begin
      work_staged <= 1'b0;
      work_valid <= 1'b0;
    end else begin
      work_staged <= hand_over;
      if (work_staged || finish) begin
        work_valid <= 1'b1;
      end else if (work_ready) begin
        work_valid <= 1'b0;
      end
    end
  end

  assign work_load = hand_over || finish;

  svu_clk_gate u_work_gate (
    .clk         (clk),
    .enable      (work_load),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work <= record;
    if (hand_over) begin
      work.data_slot <= data_slots;
    end
  end

endmodule
