module svu_axi_sub (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [5:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,

  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [5:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [39:5]  ar_addr,
  output logic [7:0]   ar_len,
  output logic         ar_unsupported,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic         beat_err
);

  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [2:0] SIZE_32B = 3'd5;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic [15:0][5:0]  queue_id;
  logic [15:0][7:0]  queue_len;
  logic [15:0][39:5] queue_addr;
  logic [15:0]       queue_unsupported;

  logic [4:0] write_ptr;
  logic [4:0] split_ptr;
  logic [4:0] beat_ptr;
  logic [4:0] done_ptr;
  logic [4:0] used;
  logic       queue_full_next;
  logic       ar_push;
  logic       burst_done;

  logic [7:0] beat_count;
  logic       beat_take;
  logic       beat_last;
  logic [5:0] beat_id;

  logic [1:0]   held;
  logic [1:0]   held_next;
  logic         fill_slot;
  logic         show_slot;
  logic         r_pop;
  logic [1:0][255:0] slot_data;
  logic [1:0][5:0] slot_id;
  logic [1:0][1:0] slot_resp;
  logic [1:0]      slot_last;
  logic [255:0] new_data;
  logic [1:0]   new_resp;

  // ar queue
  assign ar_push = axi_arvalid & axi_arready;
  assign burst_done = axi_rvalid & axi_rready & axi_rlast;
  assign used = write_ptr - done_ptr;

  // the late inputs meet only the last gates of the full flag
  assign queue_full_next = ((used == 5'd16) | ((used == 5'd15) & ar_push)) & ~burst_done;

  // queue entries, one clock gate each
  for (genvar i = 0; i < 16; i++) begin : g_queue
    logic entry_load;
    logic entry_clk;

    assign entry_load = ar_push && (write_ptr[3:0] == 4'(i));

    svu_clk_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_id[i] <= axi_arid;
      queue_len[i] <= axi_arlen;
      queue_addr[i] <= axi_araddr[39:5];
      queue_unsupported[i] <= (axi_arburst != BURST_INCR) || (axi_arsize != SIZE_32B);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      done_ptr <= '0;
      axi_arready <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {4'd0, ar_push};
      done_ptr <= done_ptr + {4'd0, burst_done};
      axi_arready <= core_ready & ~queue_full_next;
    end
  end

  // hand-off to the splitter
  assign ar_valid = split_ptr != write_ptr;
  assign ar_addr = queue_addr[split_ptr[3:0]];
  assign ar_len = queue_len[split_ptr[3:0]];
  assign ar_unsupported = queue_unsupported[split_ptr[3:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      split_ptr <= '0;
    end else if (ar_valid & ar_ready) begin
      split_ptr <= split_ptr + 5'd1;
    end
  end

  // beat id and last by count
  assign beat_ready = (held != 2'd2);
  assign beat_take = beat_valid & beat_ready;
  assign beat_id = queue_id[beat_ptr[3:0]];
  assign beat_last = beat_count == queue_len[beat_ptr[3:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_ptr <= '0;
      beat_count <= '0;
    end else if (beat_take) begin
      if (beat_last) begin
        beat_ptr <= beat_ptr + 5'd1;
        beat_count <= '0;
      end else begin
        beat_count <= beat_count + 8'd1;
      end
    end
  end

  // r output from two slots. axi_rready moves only the slot select and the count, so the
  // late port budget does not reach the 256-bit load enables.
  assign new_data = beat_err ? '0 : beat_data;
  assign new_resp = beat_err ? RESP_SLVERR : 2'b00;
  assign r_pop = axi_rvalid & axi_rready;
  assign held_next = held + {1'b0, beat_take} - {1'b0, r_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      fill_slot <= 1'b0;
      show_slot <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      held <= held_next;
      axi_rvalid <= (held_next != 2'd0);
      if (beat_take) begin
        fill_slot <= ~fill_slot;
      end
      if (r_pop) begin
        show_slot <= ~show_slot;
      end
    end
  end

  // slot data, one clock gate each
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic data_load;
    logic data_clk;

    assign data_load = beat_take && (fill_slot == 1'(i));

    svu_clk_gate u_gate (
      .clk         (clk),
      .enable      (data_load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      slot_data[i] <= new_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_id <= '0;
      slot_resp <= '0;
      slot_last <= '0;
    end else if (beat_take) begin
      slot_id[fill_slot] <= beat_id;
      slot_resp[fill_slot] <= new_resp;
      slot_last[fill_slot] <= beat_last;
    end
  end

  assign axi_rdata = slot_data[show_slot];
  assign axi_rid = slot_id[show_slot];
  assign axi_rresp = slot_resp[show_slot];
  assign axi_rlast = slot_last[show_slot];

endmodule
