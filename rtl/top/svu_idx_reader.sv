module svu_idx_reader
  import svu_pkg::*;
  import svu_view_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              record_valid,
  output logic              record_ready,
  input  stream_record_t    record,
  input  logic              gather_valid,
  output logic              gather_ready,
  input  gather_record_t    gather,
  input  desc_t [3:0]       desc,

  input  logic [127:0]      line_full,
  input  logic [127:0][3:0] fill_poison,

  output logic [2:0]        request_count,
  output logic [1:0]        request_lane,
  output logic              request_half,
  output logic [6:0]        request_slot,
  input  logic [2:0]        grant_count,
  input  logic              grant_whole,
  output logic              dense_row_start,

  input  logic [7:0][63:0]  bank_rdata,

  output logic              col_valid,
  output logic [3:0][68:0]  col_data,
  input  logic              col_pop,

  output logic              x_valid,
  input  logic              x_ready,
  output x_req_t            x,

  output logic              summary_valid,
  input  logic              summary_ready,
  output gather_summary_t   summary,

  output logic              free_valid,
  output logic [6:0]        free_slot
);

  // index words of dense rows and gather records, in record order
  logic             row_valid;
  logic [3:0][68:0] row;
  logic             row_gather;
  logic             element_row_pop;

  svu_view_stream #(
    .INDEX(1'b1),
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
    .row_allowed(1'b1),
    .request_count(request_count),
    .request_lane(request_lane),
    .request_half(request_half),
    .request_slot(request_slot),
    .grant_count(grant_count),
    .grant_whole(grant_whole),
    .dense_row_start(dense_row_start),
    .bank_rdata(bank_rdata),
    .read_valid(row_valid),
    .read_data(row),
    .read_pop(col_pop || element_row_pop),
    .free_valid(free_valid),
    .free_slot(free_slot)
  );

  assign row_gather = row[0][68] || row[1][68] || row[2][68] || row[3][68];
  assign col_valid = row_valid && !row_gather;
  assign col_data = row;

  // gather records
  logic [2:0]     pending_count;
  logic           pending_valid;
  gather_record_t pending;
  logic           pending_pop;

  svu_view_fifo #(
    .WIDTH($bits(gather_record_t)),
    .DEPTH(4)
  ) u_records (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(gather_valid && gather_ready),
    .push_data(gather),
    .count(pending_count),
    .pop_valid(pending_valid),
    .pop(pending_pop),
    .pop_data(pending)
  );

  assign gather_ready = (pending_count != 3'd4);

  // element select, one a cycle
  logic [2:0]  element_ptr;
  logic [5:0]  element_index;
  logic [7:0]  element_valid;
  logic [7:0]  remaining;
  logic [2:0]  select;
  logic [68:0] select_word;
  logic        more;
  logic        row_has_last;
  logic        record_end;
  logic        record_empty;
  logic        pick_element;
  logic        pick_empty;
  logic        pick;
  logic        stage_free;

  for (genvar element = 0; element < 8; element++) begin : g_element
    assign element_valid[element] = row[element / 2][65 + element % 2];
  end

  always_comb begin
    for (int element = 0; element < 8; element++) begin
      remaining[element] = element_valid[element] && (3'(element) >= element_ptr);
    end
    select = '0;
    for (int element = 7; element >= 0; element--) begin
      if (remaining[element]) begin
        select = 3'(element);
      end
    end
    more = 1'b0;
    for (int element = 0; element < 8; element++) begin
      if (remaining[element] && (3'(element) > select)) begin
        more = 1'b1;
      end
    end
  end

  assign row_has_last = row[0][67] || row[1][67] || row[2][67] || row[3][67];
  assign select_word = row[select[2:1]];
  assign record_end = row_has_last && !more;
  assign record_empty = (pending.count == '0);
  assign pick_empty = pending_valid && record_empty && stage_free;
  assign pick_element = pending_valid && !record_empty && row_valid && row_gather && stage_free;
  assign pick = pick_empty || pick_element;
  assign element_row_pop = pick_element && !more;
  assign pending_pop = pick_empty || (pick_element && record_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      element_ptr <= '0;
      element_index <= '0;
    end else if (pick_element) begin
      element_ptr <= more ? select + 3'd1 : 3'd0;
      element_index <= record_end ? 6'd0 : element_index + 6'd1;
    end
  end

  // element stage
  logic            stage_valid;
  logic            stage_empty;
  logic            stage_end;
  logic [31:0]     stage_col;
  logic            stage_poison;
  logic [5:0]      stage_index;
  logic [3:0]      stage_num_beats;
  logic [6:0]      stage_count;
  logic [3:0][6:0] stage_slot;
  logic [27:0]     stage_base;
  logic            stage_first;
  logic            stopped;
  logic [5:0]      stop_index;
  logic            part_error;
  logic            carried;
  logic            stage_stop;
  logic            stage_send;
  logic            stage_summary;
  logic            stage_done;
  logic            credit;
  logic            stage_clk;

  // a record that continues its row's part of the burst takes on the error of the record before it
  assign carried = part_error && !stage_first;
  assign stage_stop = stage_valid && !stage_empty && stage_poison && !stopped && !carried;
  assign stage_send = stage_valid && !stage_empty && !stage_poison && !stopped && !carried;
  assign stage_summary = stage_valid && (stage_empty || stage_end);
  assign stage_done = stage_valid && (!stage_send || credit) && (!stage_summary || summary_ready);
  assign stage_free = !stage_valid || stage_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stopped <= 1'b0;
      part_error <= 1'b0;
    end else begin
      if (pick) begin
        stage_valid <= 1'b1;
      end else if (stage_done) begin
        stage_valid <= 1'b0;
      end
      if (stage_done && stage_summary) begin
        stopped <= 1'b0;
      end else if (stage_done && stage_stop) begin
        stopped <= 1'b1;
      end
      if (stage_done && stage_summary) begin
        part_error <= summary.poisoned;
      end
    end
  end

  svu_clk_gate u_stage_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_empty <= pick_empty;
    stage_end <= record_end;
    stage_col <= select[0] ? select_word[63:32] : select_word[31:0];
    stage_poison <= select_word[64];
    stage_index <= element_index;
    stage_num_beats <= pending.num_beats;
    stage_count <= pending.count;
    stage_slot <= pending.slot;
    stage_base <= desc[pending.region].x_base;
    stage_first <= pending.first;
  end

  always_ff @(posedge clk) begin
    if (stage_done && stage_stop) begin
      stop_index <= stage_index;
    end
  end

  // no request for the poisoned element or any later element of its row's part of the burst
  assign summary_valid = stage_summary && (!stage_send || credit);
  assign summary.num_beats = stage_num_beats;
  assign summary.count = stage_count;
  assign summary.requested = carried ? '0
                             : (stopped ? {1'b0, stop_index} : (stage_stop ? {1'b0, stage_index} : stage_count));
  assign summary.poisoned = carried || stopped || stage_stop;
  assign summary.slot = stage_slot;

  // x line address, added in two halves over two cycles
  logic        add_valid;
  logic [14:0] add_low;
  logic [13:0] add_base;
  logic [13:0] add_col;
  logic [6:0]  add_slot;
  logic [3:0]  add_lane;
  logic [3:0]  add_pos;
  x_req_t      request;
  logic [1:0]  request_count_q;
  logic        add_load;
  logic        add_clk;

  assign credit = ({1'b0, request_count_q} + 3'(add_valid)) < 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= stage_done && stage_send;
    end
  end

  assign add_load = stage_done && stage_send;

  svu_clk_gate u_add_gate (
    .clk         (clk),
    .enable      (add_load),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_low <= {1'b0, stage_base[13:0]} + {1'b0, stage_col[17:4]};
    add_base <= stage_base[27:14];
    add_col <= stage_col[31:18];
    add_slot <= stage_slot[stage_index[5:4]];
    add_lane <= stage_index[3:0];
    add_pos <= stage_col[3:0];
  end

  assign request.line = {add_base + add_col + 14'(add_low[14]), add_low[13:0]};
  assign request.slot = add_slot;
  assign request.lane = add_lane;
  assign request.pos = add_pos;

  svu_view_fifo #(
    .WIDTH($bits(x_req_t)),
    .DEPTH(3)
  ) u_requests (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(add_valid),
    .push_data(request),
    .count(request_count_q),
    .pop_valid(x_valid),
    .pop(x_valid && x_ready),
    .pop_data(x)
  );

endmodule
