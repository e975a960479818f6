module svu_view_stream
  import svu_view_pkg::*;
#(
  parameter bit INDEX = 1'b0,
  parameter int DEPTH = 4,
  localparam int LANE_W = INDEX ? 69 : 65
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   record_valid,
  output logic                   record_ready,
  input  stream_record_t         record,

  input  logic [127:0]           line_full,
  input  logic [127:0][3:0]      fill_poison,

  input  logic                   row_allowed,
  output logic [2:0]             request_count,
  output logic [1:0]             request_lane,
  output logic                   request_half,
  output logic [6:0]             request_slot,
  input  logic [2:0]             grant_count,
  input  logic                   grant_whole,
  output logic                   dense_row_start,

  input  logic [7:0][63:0]       bank_rdata,

  output logic                   read_valid,
  output logic [3:0][LANE_W-1:0] read_data,
  input  logic                   read_pop,

  output logic                   free_valid,
  output logic [6:0]             free_slot
);

  localparam int QUEUE = 3;
  localparam int ALLOC_W = $clog2(DEPTH + 1);

  // record queue
  logic [1:0]     queued;
  logic           head_valid;
  stream_record_t head;
  logic           head_pop;

  svu_view_fifo #(
    .WIDTH($bits(stream_record_t)),
    .DEPTH(2)
  ) u_records (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(record_valid && record_ready),
    .push_data(record),
    .count(queued),
    .pop_valid(head_valid),
    .pop(head_pop),
    .pop_data(head)
  );

  assign record_ready = (queued != 2'd2);

  // line expansion
  logic [2:0]      line_index;
  logic            line_last;
  logic [4:0][6:0] line_slot;
  line_t           next_line;
  logic            expand_valid;
  logic            expand_take;

  assign line_last = (line_index == head.lines - 3'd1);
  assign expand_valid = head_valid && (head.lines != '0);
  assign head_pop = head_valid && ((head.lines == '0) || (expand_take && line_last));
  assign line_slot = head.slot;

  always_comb begin
    next_line.gather = head.gather;
    next_line.row_last = head.last_chunk && line_last;
    next_line.slot = line_slot[line_index];
    next_line.first_word = (line_index == '0) ? head.first_word : 3'd0;
    next_line.last_word = line_last ? head.last_word : 3'd7;
    next_line.low_skip = (line_index == '0) && head.low_skip;
    next_line.high_skip = line_last && head.high_skip;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_index <= '0;
    end else if (expand_take) begin
      line_index <= line_last ? 3'd0 : line_index + 3'd1;
    end
  end

  // fill check of one line a cycle
  logic       check_valid;
  line_t      check_line;
  logic       hold_valid;
  line_t      hold_line;
  logic       hold_checked;
  logic       hold_full;
  logic [3:0] hold_poison;
  logic       hold_second;
  logic       hold_emit;
  logic       hold_done;
  logic       hold_load;
  logic       check_from_hold;
  logic [6:0] check_slot;
  logic       sample_full;
  logic [3:0] sample_poison;
  logic       check_clk;
  logic       hold_clk;

  assign check_from_hold = hold_valid && !hold_checked;
  assign check_slot = check_from_hold ? hold_line.slot : check_line.slot;
  assign sample_full = line_full[check_slot];
  assign sample_poison = fill_poison[check_slot];

  assign hold_load = check_valid && (!hold_valid || hold_done);
  assign expand_take = expand_valid && (!check_valid || hold_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else if (expand_take) begin
      check_valid <= 1'b1;
    end else if (hold_load) begin
      check_valid <= 1'b0;
    end
  end

  svu_clk_gate u_check_gate (
    .clk         (clk),
    .enable      (expand_take),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_line <= next_line;
  end

  // a line waits here until its four bank pairs are written, so that no late beat
  // can land in a slot that has already been released
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_checked <= 1'b0;
      hold_full <= 1'b0;
      hold_second <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
      hold_checked <= 1'b1;
      hold_full <= sample_full;
      hold_second <= 1'b0;
    end else if (hold_done) begin
      hold_valid <= 1'b0;
    end else if (hold_valid) begin
      if (check_from_hold) begin
        hold_checked <= 1'b1;
        hold_full <= sample_full;
      end else if (!hold_full) begin
        hold_checked <= 1'b0;
      end
      if (hold_emit) begin
        hold_second <= 1'b1;
      end
    end
  end

  svu_clk_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_line <= check_line;
  end

  always_ff @(posedge clk) begin
    if (hold_load || check_from_hold) begin
      hold_poison <= sample_poison;
    end
  end

  // half-line windows of the held line
  logic       window_half;
  logic [1:0] window_first;
  logic [1:0] window_end;
  logic       window_final;
  logic [3:0] window_pad_low;
  logic [3:0] window_pad_high;
  logic [3:0] window_low_valid;
  logic [3:0] window_high_valid;
  logic [3:0] window_poison;
  logic [3:0] window_last;
  window_t    new_window;

  assign window_half = hold_second || hold_line.first_word[2];
  assign window_first = (window_half == hold_line.first_word[2]) ? hold_line.first_word[1:0] : 2'd0;
  assign window_end = (window_half == hold_line.last_word[2]) ? hold_line.last_word[1:0] : 2'd3;
  assign window_final = (window_half == hold_line.last_word[2]);

  always_comb begin
    new_window.gather = hold_line.gather;
    new_window.release_slot = window_final;
    new_window.slot = hold_line.slot;
    new_window.bank_half = window_half ^ INDEX;
    new_window.lane = window_first;
    new_window.count = {1'b0, window_end} - {1'b0, window_first} + 3'd1;
    for (int lane = 0; lane < 4; lane++) begin
      logic       needed;
      logic [2:0] word;
      logic [1:0] pair;
      needed = (2'(lane) >= window_first) && (2'(lane) <= window_end);
      word = {window_half, 2'(lane)};
      pair = {window_half ^ INDEX, 1'(lane / 2)};
      window_pad_low[lane] = (2'(lane) < window_first);
      window_pad_high[lane] = (2'(lane) > window_end);
      window_low_valid[lane] = needed && !(hold_line.low_skip && (word == hold_line.first_word));
      window_high_valid[lane] = needed && !(hold_line.high_skip && (word == hold_line.last_word));
      window_poison[lane] = needed && hold_poison[pair];
      window_last[lane] = needed && hold_line.row_last && (word == hold_line.last_word);
    end
    new_window.pad_low = window_pad_low;
    new_window.pad_high = window_pad_high;
    new_window.low_valid = window_low_valid;
    new_window.high_valid = window_high_valid;
    new_window.poison = window_poison;
    new_window.last = window_last;
  end

  // window queue, head first
  window_t [QUEUE-1:0] queue;
  logic [1:0]          queue_count;
  logic                window_started;
  window_t             head_window;

  assign hold_emit = hold_valid && hold_checked && hold_full && (queue_count != 2'(QUEUE));
  assign hold_done = hold_emit && window_final;

  assign head_window = queue[0];

  // issue
  logic [ALLOC_W-1:0] alloc;
  logic [ALLOC_W-1:0] alloc_next;
  logic [1:0]         queue_next;
  logic               started_next;
  logic               request_ready;
  logic               granted;
  logic               complete;
  logic               row_start;
  logic [3:0]         granted_lanes;
  logic [QUEUE-1:0]   queue_load;
  window_t [QUEUE-1:0] queue_fill;
  window_t             head_rest;

  assign request_count = (request_ready && (window_started || row_allowed)) ? head_window.count : 3'd0;
  assign request_lane = head_window.lane;
  assign request_half = head_window.bank_half;
  assign request_slot = head_window.slot;

  assign granted = (grant_count != '0);
  assign complete = grant_whole;
  assign row_start = granted && !window_started;
  assign dense_row_start = row_start && !head_window.gather;
  assign alloc_next = alloc + ALLOC_W'(row_start) - ALLOC_W'(read_pop);
  assign queue_next = queue_count + 2'(hold_emit) - 2'(complete);
  assign started_next = !complete && (granted || window_started);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      granted_lanes[lane] = (3'(lane) >= {1'b0, head_window.lane})
                            && (3'(lane) < {1'b0, head_window.lane} + grant_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      window_started <= 1'b0;
      alloc <= '0;
      request_ready <= 1'b0;
    end else begin
      queue_count <= queue_next;
      window_started <= started_next;
      alloc <= alloc_next;
      request_ready <= (queue_next != '0) && (started_next || (alloc_next != ALLOC_W'(DEPTH)));
    end
  end

  // head after a partial grant
  always_comb begin
    head_rest = head_window;
    head_rest.lane = head_window.lane + grant_count[1:0];
    head_rest.count = head_window.count - grant_count;
  end

  // queue moves. A partial grant takes only the head, which has no other move then,
  // because a grant needs a queued window
  always_comb begin
    for (int index = 0; index < QUEUE; index++) begin
      queue_load[index] = 1'b0;
      queue_fill[index] = new_window;
      if (complete) begin
        if ((index + 1 < QUEUE) && (2'(index + 1) < queue_count)) begin
          queue_load[index] = 1'b1;
          queue_fill[index] = queue[index + 1];
        end else if (hold_emit && (2'(index + 1) == queue_count)) begin
          queue_load[index] = 1'b1;
        end
      end else if (hold_emit && (2'(index) == queue_count)) begin
        queue_load[index] = 1'b1;
      end
    end
    if (granted && !complete) begin
      queue_load[0] = 1'b1;
      queue_fill[0] = head_rest;
    end
  end

  for (genvar index = 0; index < QUEUE; index++) begin : g_queue
    logic queue_clk;

    svu_clk_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[index]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue[index] <= queue_fill[index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= complete && head_window.release_slot;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= head_window.slot;
  end

  // reads in flight, data one cycle after the bank read
  logic       issue_valid;
  logic       issue_half;
  logic [3:0] issue_real;
  logic [3:0] issue_pad;
  logic       issue_close;
  logic [3:0] issue_low_valid;
  logic [3:0] issue_high_valid;
  logic [3:0] issue_poison;
  logic [3:0] issue_last;
  logic       issue_gather;
  logic       data_valid;
  logic       data_half;
  logic [3:0] data_real;
  logic [3:0] data_pad;
  logic       data_close;
  logic [3:0] data_low_valid;
  logic [3:0] data_high_valid;
  logic [3:0] data_poison;
  logic [3:0] data_last;
  logic       data_gather;
  logic       issue_clk;
  logic       data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      issue_valid <= granted;
      data_valid <= issue_valid;
    end
  end

  // both stages load only with their valid, because nothing reads them without it
  svu_clk_gate u_issue_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_half <= head_window.bank_half;
    issue_real <= granted_lanes;
    issue_pad <= (row_start ? head_window.pad_low : 4'd0) | (complete ? head_window.pad_high : 4'd0);
    issue_close <= complete;
    issue_low_valid <= head_window.low_valid;
    issue_high_valid <= head_window.high_valid;
    issue_poison <= head_window.poison;
    issue_last <= head_window.last;
    issue_gather <= head_window.gather;
  end

  svu_clk_gate u_data_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_half <= issue_half;
    data_real <= issue_real;
    data_pad <= issue_pad;
    data_close <= issue_close;
    data_low_valid <= issue_low_valid;
    data_high_valid <= issue_high_valid;
    data_poison <= issue_poison;
    data_last <= issue_last;
    data_gather <= issue_gather;
  end

  // word FIFO rows
  logic [3:0]             write_lane;
  logic [3:0][LANE_W-1:0] write_data;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [63:0] word;
      word = bank_rdata[{data_half, 2'(lane)}];
      write_lane[lane] = data_valid && (data_real[lane] || data_pad[lane]);
      if (!data_real[lane]) begin
        write_data[lane] = '0;
      end else if (INDEX) begin
        write_data[lane] = LANE_W'({data_gather, data_last[lane], data_high_valid[lane],
                                    data_low_valid[lane], data_poison[lane], word});
      end else begin
        write_data[lane] = LANE_W'({data_poison[lane], word});
      end
    end
  end

  svu_view_word_fifo #(
    .LANE_W(LANE_W),
    .DEPTH(DEPTH)
  ) u_words (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .write_lane(write_lane),
    .write_data(write_data),
    .write_close(data_valid && data_close),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_pop(read_pop)
  );

endmodule
