module svu_ptr_cache
  import svu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic [1:0][5:0]                 look_line,
  input  logic [1:0][15:0]                look_tag,
  output logic [1:0]                      look_present,
  output logic [1:0]                      look_pending,
  output logic [1:0]                      look_busy,

  output logic                            fetch_full,
  input  logic                            fetch_valid,
  input  logic [5:0]                      fetch_line,
  input  logic [15:0]                     fetch_tag,
  input  logic [27:0]                     fetch_address,

  output logic                            ptr_req_valid,
  output logic [27:0]                     ptr_req_line,
  output logic [5:0]                      ptr_req_cache_line,
  input  logic                            ptr_req_pop,

  output logic                            fill_busy,
  input  logic                            read_valid,
  input  logic [1:0][7:0]                 read_address,
  output logic [1:0][63:0]                read_data,

  output logic                            fill_done,
  output logic [5:0]                      fill_done_line,
  output logic [15:0]                     fill_done_tag,
  output logic                            fill_done_poison,

  input  logic [NUM_REGIONS-1:0]          cache_clear,
  output logic [NUM_REGIONS-1:0]          ptr_pending,

  input  logic [NUM_CHANNELS-1:0]         ptr_beat_valid,
  input  logic [NUM_CHANNELS-1:0][5:0]    ptr_beat_line,
  input  logic [NUM_CHANNELS-1:0][1:0]    ptr_beat_index,
  input  logic [NUM_CHANNELS-1:0][127:0]  ptr_beat_data,
  input  logic [NUM_CHANNELS-1:0]         ptr_beat_poison
);

  // line state, the tag is the region and the row bits above the index
  logic [63:0]       line_valid;
  logic [63:0][15:0] line_tag;

  // pointer reads not yet filled, each with room for its four beats
  logic [1:0]             fetch_active;
  logic [1:0][5:0]        fetch_active_line;
  logic [1:0][15:0]       fetch_active_tag;
  logic [1:0][1:0]        fetch_active_channel;
  logic [1:0]             fetch_active_poison;
  logic [1:0][3:0]        beat_arrived;
  logic [1:0][1:0]        beats_written;
  logic [1:0][3:0][127:0] beat_data;
  logic [1:0]             beat_arrival;
  logic [1:0][1:0]        arrival_index;
  logic [1:0]             beat_ready;
  logic [1:0][127:0]      head_data;
  logic                   fetch_entry;
  logic                   write_entry;
  logic                   unused_fetch_queue_full;

  logic              write_valid;
  logic              write_from;
  logic [5:0]        write_line;
  logic [1:0]        write_beat;
  logic [127:0]      write_data;
  logic [1:0]        ram_enable;
  logic [1:0][7:0]   ram_address;
  logic              write_load;
  logic              write_clk;

  function automatic logic [1:0] tag_region(input logic [15:0] tag);
    tag_region = tag[15:14];
  endfunction

  // lookups
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      look_present[port] = line_valid[look_line[port]] && line_tag[look_line[port]] == look_tag[port];
      look_pending[port] = 1'b0;
      look_busy[port] = 1'b0;
      for (int entry = 0; entry < 2; entry++) begin
        if (fetch_active[entry] && fetch_active_line[entry] == look_line[port]) begin
          if (fetch_active_tag[entry] == look_tag[port]) begin
            look_pending[port] = 1'b1;
          end else begin
            look_busy[port] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int region = 0; region < NUM_REGIONS; region++) begin
      ptr_pending[region] = 1'b0;
      for (int entry = 0; entry < 2; entry++) begin
        if (fetch_active[entry] && tag_region(fetch_active_tag[entry]) == 2'(region)) begin
          ptr_pending[region] = 1'b1;
        end
      end
    end
  end

  // pointer reads to the issue stage
  assign fetch_full = &fetch_active;
  assign fetch_entry = fetch_active[0];

  svu_req_fifo #(
    .WIDTH(34),
    .ADDRESS_BITS(1)
  ) u_fetch_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(fetch_valid),
    .push_data({fetch_address, fetch_line}),
    .pop(ptr_req_pop),
    .valid(ptr_req_valid),
    .full(unused_fetch_queue_full),
    .head({ptr_req_line, ptr_req_cache_line})
  );

  // returned beats have no ready. Each beat goes to the buffer of its read, found by
  // the read's channel and cache line, and is written to the macros in beat order
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign beat_arrival[entry] = fetch_active[entry] && ptr_beat_valid[fetch_active_channel[entry]] && ptr_beat_line[fetch_active_channel[entry]] == fetch_active_line[entry];
    assign arrival_index[entry] = ptr_beat_index[fetch_active_channel[entry]];
    assign beat_ready[entry] = fetch_active[entry] && beat_arrived[entry][beats_written[entry]];
    assign head_data[entry] = beat_data[entry][beats_written[entry]];

    // beat buffers, one clock gate each
    for (genvar index = 0; index < 4; index++) begin : g_beat
      logic beat_load;
      logic beat_clk;

      assign beat_load = beat_arrival[entry] && (arrival_index[entry] == 2'(index));

      svu_clk_gate u_gate (
        .clk         (clk),
        .enable      (beat_load),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_data[entry][index] <= ptr_beat_data[fetch_active_channel[entry]];
      end
    end

    always_ff @(posedge clk) begin
      if (rst || (fetch_valid && fetch_entry == 1'(entry))) begin
        beat_arrived[entry] <= '0;
        beats_written[entry] <= '0;
        fetch_active_poison[entry] <= 1'b0;
      end else begin
        if (beat_ready[entry] && write_entry == 1'(entry)) begin
          beat_arrived[entry][beats_written[entry]] <= 1'b0;
          beats_written[entry] <= beats_written[entry] + 2'd1;
        end
        if (beat_arrival[entry]) begin
          beat_arrived[entry][arrival_index[entry]] <= 1'b1;
          if (ptr_beat_poison[fetch_active_channel[entry]]) begin
            fetch_active_poison[entry] <= 1'b1;
          end
        end
      end
    end
  end

  assign write_entry = !beat_ready[0];

  // fill write register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= |beat_ready;
    end
  end

  assign write_load = |beat_ready;

  svu_clk_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_from <= write_entry;
    write_line <= fetch_active_line[write_entry];
    write_beat <= beats_written[write_entry];
    write_data <= head_data[write_entry];
  end

  // macros, fill write ahead of the walker's read
  assign fill_busy = write_valid;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      ram_enable[macro] = write_valid || read_valid;
      if (write_valid) begin
        ram_address[macro] = {write_line, write_beat};
      end else begin
        ram_address[macro] = read_address[macro];
      end
    end
  end

  svu_sram_1p256x64 u_ptr_ram0 (
    .clk(clk),
    .ce(ram_enable[0]),
    .we(write_valid),
    .addr(ram_address[0]),
    .wdata(write_data[63:0]),
    .rdata(read_data[0])
  );

  svu_sram_1p256x64 u_ptr_ram1 (
    .clk(clk),
    .ce(ram_enable[1]),
    .we(write_valid),
    .addr(ram_address[1]),
    .wdata(write_data[127:64]),
    .rdata(read_data[1])
  );

  // fill completion on beat 3
  assign fill_done = write_valid && write_beat == 2'd3;
  assign fill_done_line = write_line;
  assign fill_done_tag = fetch_active_tag[write_from];
  assign fill_done_poison = fetch_active_poison[write_from];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= '0;
    end else begin
      if (fill_done) begin
        fetch_active[write_from] <= 1'b0;
      end
      if (fetch_valid) begin
        fetch_active[fetch_entry] <= 1'b1;
      end
    end
  end

  // pointer reads, one clock gate each
  for (genvar entry = 0; entry < 2; entry++) begin : g_fetch
    logic fetch_load;
    logic fetch_clk;

    assign fetch_load = fetch_valid && (fetch_entry == 1'(entry));

    svu_clk_gate u_gate (
      .clk         (clk),
      .enable      (fetch_load),
      .test_enable (scan_en),
      .gated_clk   (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
      fetch_active_line[entry] <= fetch_line;
      fetch_active_tag[entry] <= fetch_tag;
      fetch_active_channel[entry] <= line_channel(fetch_address);
    end
  end

  // a poisoned line stays invalid, so that a later lookup reads it again
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else begin
      for (int line = 0; line < 64; line++) begin
        if (cache_clear[tag_region(line_tag[line])]) begin
          line_valid[line] <= 1'b0;
        end
      end
      if (fetch_valid) begin
        line_valid[fetch_line] <= 1'b0;
      end
      if (fill_done) begin
        line_valid[fill_done_line] <= !fill_done_poison;
      end
    end
  end

  // line tags, one clock gate each
  for (genvar line = 0; line < 64; line++) begin : g_line
    logic tag_load;
    logic tag_clk;

    assign tag_load = fill_done && (fill_done_line == 6'(line));

    svu_clk_gate u_gate (
      .clk         (clk),
      .enable      (tag_load),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      line_tag[line] <= fill_done_tag;
    end
  end

endmodule
