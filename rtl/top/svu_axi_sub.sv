module svu_axi_sub (
  input  logic         clk,
  input  logic         rst,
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

  logic [5:0]  queue_id [16];
  logic [7:0]  queue_len [16];
  logic [39:5] queue_addr [16];
  logic        queue_unsupported [16];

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

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [5:0]   skid_id;
  logic [1:0]   skid_resp;
  logic         skid_last;
  logic [255:0] new_data;
  logic [1:0]   new_resp;
  logic         out_free;

  // ar queue
  assign ar_push = axi_arvalid & axi_arready;
  assign burst_done = axi_rvalid & axi_rready & axi_rlast;
  assign used = write_ptr - done_ptr;

  // the late inputs meet only the last gates of the full flag
  assign queue_full_next = ((used == 5'd16) | ((used == 5'd15) & ar_push)) & ~burst_done;

  always_ff @(posedge clk) begin
    if (ar_push) begin
      queue_id[write_ptr[3:0]] <= axi_arid;
      queue_len[write_ptr[3:0]] <= axi_arlen;
      queue_addr[write_ptr[3:0]] <= axi_araddr[39:5];
      queue_unsupported[write_ptr[3:0]] <= (axi_arburst != BURST_INCR) || (axi_arsize != SIZE_32B);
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
  assign beat_ready = ~skid_valid;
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

  // r output and skid registers
  assign new_data = beat_err ? '0 : beat_data;
  assign new_resp = beat_err ? RESP_SLVERR : 2'b00;
  assign out_free = ~axi_rvalid | axi_rready;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rvalid <= 1'b0;
      axi_rid <= '0;
      axi_rresp <= '0;
      axi_rlast <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        axi_rvalid <= 1'b1;
        axi_rid <= skid_id;
        axi_rresp <= skid_resp;
        axi_rlast <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        axi_rvalid <= beat_take;
        if (beat_take) begin
          axi_rid <= beat_id;
          axi_rresp <= new_resp;
          axi_rlast <= beat_last;
        end
      end
    end else if (beat_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        axi_rdata <= skid_data;
      end else if (beat_take) begin
        axi_rdata <= new_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~out_free & beat_take) begin
      skid_data <= new_data;
      skid_id <= beat_id;
      skid_resp <= new_resp;
      skid_last <= beat_last;
    end
  end

endmodule
