module svu_req_issue
  import svu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic                                ptr_valid,
  input  logic [27:0]                         ptr_line,
  input  logic [5:0]                          ptr_cache_line,
  output logic                                ptr_pop,

  input  logic                                line_valid,
  input  tag_kind_e                           line_kind,
  input  logic [6:0]                          line_slot,
  input  logic [27:0]                         line_address,
  output logic                                line_pop,

  input  logic                                x_valid,
  output logic                                x_ready,
  input  x_req_t                              x,

  input  logic [NUM_CHANNELS-1:0]             tag_done_valid,
  input  logic [NUM_CHANNELS-1:0][4:0]        tag_done_index,

  output logic [NUM_CHANNELS-1:0]             table_write_valid,
  output logic [NUM_CHANNELS-1:0][4:0]        table_write_index,
  output tag_entry_t                          table_write_entry,

  output logic [NUM_CHANNELS-1:0]             req_valid,
  input  logic [NUM_CHANNELS-1:0]             req_ready,
  output logic [NUM_CHANNELS-1:0][25:0]       req_addr,
  output logic [NUM_CHANNELS-1:0][6:0]        req_tag
);

  logic [NUM_CHANNELS-1:0]      tag_valid;
  logic [NUM_CHANNELS-1:0][4:0] tag_index;
  logic [NUM_CHANNELS-1:0]      channel_full;
  logic [NUM_CHANNELS-1:0]      channel_open;
  logic [NUM_CHANNELS-1:0]      ptr_to;
  logic [NUM_CHANNELS-1:0]      line_to;
  logic [NUM_CHANNELS-1:0]      x_to;
  logic [NUM_CHANNELS-1:0]      push;
  logic                         ptr_go;
  logic                         line_go;
  logic                         x_go;
  logic [25:0]                  issue_address;

  // a channel takes a request while its queue has room and it has a free tag
  assign channel_open = tag_valid & ~channel_full;

  // target channel of each source
  always_comb begin
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      ptr_to[channel] = ptr_valid && line_channel(ptr_line) == 2'(channel);
      line_to[channel] = line_valid && line_channel(line_address) == 2'(channel);
      x_to[channel] = x_valid && line_channel(x.line) == 2'(channel);
    end
  end

  // priority among the requests that can go, so that a request held for its own
  // channel never holds back those of other channels
  assign ptr_go = |(ptr_to & channel_open);
  assign line_go = |(line_to & channel_open);
  assign x_go = |(x_to & channel_open);

  assign ptr_pop = ptr_go;
  assign line_pop = !ptr_go && line_go;
  assign x_ready = !ptr_go && !line_go && x_go;

  always_comb begin
    table_write_entry = '0;
    if (ptr_go) begin
      issue_address = ptr_line[27:2];
      table_write_entry.kind = TAG_PTR;
      table_write_entry.slot = {1'b0, ptr_cache_line};
    end else if (line_go) begin
      issue_address = line_address[27:2];
      table_write_entry.kind = line_kind;
      table_write_entry.slot = line_slot;
    end else begin
      issue_address = x.line[27:2];
      table_write_entry.kind = TAG_X;
      table_write_entry.slot = x.slot;
      table_write_entry.lane = x.lane;
      table_write_entry.pos = x.pos;
    end
  end

  // each push is decoded from the sources rather than from the chosen address, to keep
  // the tag take short
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_channel
    assign push[channel] = channel_open[channel]
                           && (ptr_to[channel]
                               || (!ptr_go && line_to[channel])
                               || (!ptr_go && !line_go && x_to[channel]));

    // tags 32c to 32c + 31. The release is zero while idle even for an unknown tag, so that
    // the free list and the gates behind it stay known
    svu_req_free_list #(
      .INDEX_BITS(5)
    ) u_tag_free (
      .clk(clk),
      .rst(rst),
      .release_mask(tag_done_valid[channel] ? 32'(1) << tag_done_index[channel] : 32'd0),
      .take(push[channel]),
      .head_valid(tag_valid[channel]),
      .head_index(tag_index[channel])
    );

    assign table_write_valid[channel] = push[channel];
    assign table_write_index[channel] = tag_index[channel];

    // request register pair
    svu_req_fifo #(
      .WIDTH(31),
      .ADDRESS_BITS(1)
    ) u_request_queue (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .push(push[channel]),
      .push_data({issue_address, tag_index[channel]}),
      .pop(req_valid[channel] && req_ready[channel]),
      .valid(req_valid[channel]),
      .full(channel_full[channel]),
      .head({req_addr[channel], req_tag[channel][4:0]})
    );

    assign req_tag[channel][6:5] = 2'(channel);
  end

endmodule
