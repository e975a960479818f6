module svu_chan_request (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        started,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [25:0] req_addr,
  input  logic [6:0]  req_tag,
  output logic        ctl_req_valid,
  input  logic        ctl_req_ready,
  output logic [25:0] ctl_req_addr,
  output logic [6:0]  ctl_req_tag
);

  // the output register holds the sixteenth request
  localparam int DEPTH = 15;
  localparam logic [3:0] LAST_SLOT = 4'(DEPTH - 1);

  logic [DEPTH-1:0][32:0] requests;
  logic [3:0]             write_slot;
  logic [3:0]             read_slot;
  logic [3:0]             stored;
  logic [3:0]             stored_next;
  logic                   push;
  logic                   load;
  logic [DEPTH-1:0]       request_load;
  logic [DEPTH-1:0]       request_clk;
  logic                   output_load;
  logic                   output_clk;

  assign push = req_valid & req_ready;
  assign load = (~ctl_req_valid | ctl_req_ready) & (stored != 4'd0);

  always_comb begin
    stored_next = stored;
    if (push & ~load) begin
      stored_next = stored + 4'd1;
    end else if (load & ~push) begin
      stored_next = stored - 4'd1;
    end
  end

  // queue entries, one clock gate each, open on a push to the entry and in reset
  for (genvar i = 0; i < DEPTH; i++) begin : g_request
    assign request_load[i] = rst | (push & (write_slot == 4'(i)));

    svu_clk_gate u_gate (
      .clk         (clk),
      .enable      (request_load[i]),
      .test_enable (scan_en),
      .gated_clk   (request_clk[i])
    );

    always_ff @(posedge request_clk[i]) begin
      if (rst) begin
        requests[i] <= '0;
      end else begin
        requests[i] <= {req_tag, req_addr};
      end
    end
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot <= '0;
      stored <= '0;
      req_ready <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 4'd1;
      end

      if (load) begin
        read_slot <= (read_slot == LAST_SLOT) ? '0 : read_slot + 4'd1;
      end

      stored <= stored_next;

      // a full store always comes with a held output register
      req_ready <= started & (stored_next != 4'(DEPTH));
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_req_valid <= 1'b0;
    end else begin
      if (load) begin
        ctl_req_valid <= 1'b1;
      end else if (ctl_req_ready) begin
        ctl_req_valid <= 1'b0;
      end
    end
  end

  // its address and tag, clocked through a gate that opens on a load and in reset
  assign output_load = rst | load;

  svu_clk_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      ctl_req_addr <= '0;
      ctl_req_tag <= '0;
    end else begin
      {ctl_req_tag, ctl_req_addr} <= requests[read_slot];
    end
  end

endmodule
