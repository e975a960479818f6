module svu_chan_request (
  input  logic        clk,
  input  logic        rst,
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

  // queue
  always_ff @(posedge clk) begin
    if (rst) begin
      requests <= '0;
      write_slot <= '0;
      read_slot <= '0;
      stored <= '0;
      req_ready <= 1'b0;
    end else begin
      if (push) begin
        requests[write_slot] <= {req_tag, req_addr};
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
      ctl_req_addr <= '0;
      ctl_req_tag <= '0;
    end else begin
      if (load) begin
        ctl_req_valid <= 1'b1;
        {ctl_req_tag, ctl_req_addr} <= requests[read_slot];
      end else if (ctl_req_ready) begin
        ctl_req_valid <= 1'b0;
      end
    end
  end

endmodule
