module svu_stage
  import svu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  ret_valid,
  input  logic [6:0]            ret_tag,
  input  logic [1:0]            ret_beat,
  input  logic [127:0]          ret_data,
  input  logic                  ret_poison,

  output logic [6:0]            tt_tag,
  input  tag_entry_t            tt_entry,

  output logic                  tag_done_valid,
  output logic [6:0]            tag_done,

  output logic                  ptr_beat_valid,
  output logic [5:0]            ptr_beat_line,
  output logic [1:0]            ptr_beat_index,
  output logic [127:0]          ptr_beat_data,
  output logic                  ptr_beat_poison,

  input  logic [1:0]            write_pair,
  output logic                  send_valid,
  output logic [6:0]            send_slot,
  output logic [3:0]            send_quarter,
  output logic                  send_poison,
  output logic [127:0]          send_data
);

  // arrival register
  logic         arrival_valid;
  logic [6:0]   arrival_tag;
  logic [1:0]   arrival_beat;
  logic [127:0] arrival_data;
  logic         arrival_poison;
  logic         arrival_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= ret_valid;
    end
  end

  // both stages load only with a beat, because nothing reads them without one
  svu_clk_gate u_arrival_gate (
    .clk         (clk),
    .enable      (ret_valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_tag <= ret_tag;
    arrival_beat <= ret_beat;
    arrival_data <= ret_data;
    arrival_poison <= ret_poison;
  end

  assign tt_tag = arrival_tag;

  // tag lookup register
  logic         lookup_valid;
  logic         lookup_pointer;
  logic         lookup_last;
  tag_entry_t   lookup_entry;
  logic [6:0]   lookup_tag;
  logic [1:0]   lookup_beat;
  logic [127:0] lookup_data;
  logic         lookup_poison;
  logic         lookup_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_pointer <= 1'b0;
      lookup_last <= 1'b0;
    end else begin
      lookup_valid <= arrival_valid;
      lookup_pointer <= arrival_valid && tt_entry.kind == TAG_PTR;
      lookup_last <= arrival_valid && arrival_beat == 2'd3;
    end
  end

  svu_clk_gate u_lookup_gate (
    .clk         (clk),
    .enable      (arrival_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_entry <= tt_entry;
    lookup_tag <= arrival_tag;
    lookup_beat <= arrival_beat;
    lookup_data <= arrival_data;
    lookup_poison <= arrival_poison;
  end

  // the entry of beat 3 is already held here, so the tag may be reissued
  assign tag_done_valid = lookup_last;
  assign tag_done = lookup_tag;

  // pointer beats
  assign ptr_beat_valid = lookup_pointer;
  assign ptr_beat_line = lookup_entry.slot[5:0];
  assign ptr_beat_index = lookup_beat;
  assign ptr_beat_data = lookup_data;
  assign ptr_beat_poison = lookup_poison;

  // target pair and lane placement
  logic         element;
  logic         store;
  logic [1:0]   target_pair;
  logic [3:0]   quarter;
  logic [31:0]  element_data;
  logic [127:0] store_data;

  assign element = lookup_entry.kind == TAG_X;
  assign store = lookup_valid && !lookup_pointer && (!element || lookup_beat == lookup_entry.pos[3:2]);
  assign element_data = lookup_data[32 * lookup_entry.pos[1:0] +: 32];

  always_comb begin
    case (lookup_entry.kind)
      TAG_IDX: target_pair = lookup_beat + 2'd2;
      TAG_X:   target_pair = lookup_entry.lane[3:2];
      default: target_pair = lookup_beat;
    endcase
  end

  // an element is copied to every quarter and the quarter mask picks its lane
  assign quarter = element ? 4'(1) << lookup_entry.lane[1:0] : 4'b1111;
  assign store_data = element ? {4{element_data}} : lookup_data;

  // order of staged writes per bank pair, as indices into the store
  logic [3:0]      head_valid;
  logic [3:0][1:0] head_index;
  logic [1:0]      next_pair;
  logic [1:0]      send_index;
  logic [3:0]      sent;
  logic [3:0]      free;
  logic [3:0]      grant;
  logic [1:0]      grant_index;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    svu_reasm_queue #(
      .WIDTH (2)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .push       (store && target_pair == 2'(p)),
      .push_entry (grant_index),
      .pop        (send_valid && write_pair == 2'(p)),
      .head_valid (head_valid[p]),
      .head_entry (head_index[p])
    );
  end

  // the head of the next cycle's pair is taken a cycle early, so the store read starts at flops
  assign next_pair = write_pair + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= head_valid[next_pair] || (store && target_pair == next_pair);
    end
  end

  always_ff @(posedge clk) begin
    send_index <= head_valid[next_pair] ? head_index[next_pair] : grant_index;
  end

  // shared store, four entries hold the worst case of one channel's pending writes
  logic [3:0]            busy;
  logic [3:0][139:0]     entry;

  // the entry sent in this cycle counts as free, because a full store takes a beat only in a
  // cycle that sends one
  assign sent = send_valid ? 4'(1) << send_index : 4'b0000;
  assign free = ~busy | sent;
  assign grant = free & -free;
  assign grant_index = {grant[3] | grant[2], grant[3] | grant[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~sent) | (store ? grant : 4'b0000);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = store && grant[i];

    svu_clk_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= {lookup_entry.slot, quarter, lookup_poison, store_data};
    end
  end

  assign {send_slot, send_quarter, send_poison, send_data} = entry[send_index];

  // a store with no free entry loses a beat, because returns have no backpressure
  store_full: assert property (@(posedge clk) disable iff (rst) !(store && free == 4'b0000));

  // the early head matches the queue
  send_head: assert property (@(posedge clk) disable iff (rst)
    send_valid == head_valid[write_pair] && (!send_valid || send_index == head_index[write_pair]));

endmodule
