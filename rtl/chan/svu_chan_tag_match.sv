module svu_chan_tag_match (
  input  logic         clk,
  input  logic         rst,
  input  logic         active,
  input  logic         ctl_tag_valid,
  input  logic [6:0]   ctl_tag,
  input  logic         check_valid,
  input  logic [127:0] check_data,
  input  logic         check_poison,
  output logic         ret_valid,
  output logic [6:0]   ret_tag,
  output logic [1:0]   ret_beat,
  output logic [127:0] ret_data,
  output logic         ret_poison,
  output logic         untagged,
  output logic         tag_lost
);

  localparam int DEPTH = 20;
  localparam logic [4:0] LAST_SLOT = 5'(DEPTH - 1);

  logic                  post_valid;
  logic [6:0]            post_tag;
  logic [DEPTH-1:0][6:0] tags;
  logic [4:0]            write_slot;
  logic [4:0]            read_slot;
  logic [4:0]            count;
  logic                  tags_full;
  logic                  tags_empty;
  logic                  push;
  logic                  take;
  logic                  retire;
  logic [1:0]            beat_count;

  assign tags_full = count == 5'(DEPTH);
  assign tags_empty = count == 5'd0;

  assign push = post_valid & ~tags_full;
  assign take = check_valid & active & ~tags_empty;
  assign retire = take & (beat_count == 2'd3);

  // posted tags
  always_ff @(posedge clk) begin
    if (rst) begin
      post_valid <= 1'b0;
      post_tag <= '0;
    end else begin
      post_valid <= ctl_tag_valid & active;
      post_tag <= ctl_tag;
    end
  end

  // tag queue
  always_ff @(posedge clk) begin
    if (rst) begin
      tags <= '0;
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tags[write_slot] <= post_tag;
        write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 5'd1;
      end

      if (retire) begin
        read_slot <= (read_slot == LAST_SLOT) ? '0 : read_slot + 5'd1;
      end

      if (push & ~retire) begin
        count <= count + 5'd1;
      end else if (retire & ~push) begin
        count <= count - 5'd1;
      end
    end
  end

  // return register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      ret_valid <= 1'b0;
      ret_tag <= '0;
      ret_beat <= '0;
      ret_data <= '0;
      ret_poison <= 1'b0;
      untagged <= 1'b0;
      tag_lost <= 1'b0;
    end else begin
      if (take) begin
        beat_count <= beat_count + 2'd1;
      end

      ret_valid <= take;
      ret_tag <= tags[read_slot];
      ret_beat <= beat_count;
      ret_data <= check_data;
      ret_poison <= check_poison;
      untagged <= check_valid & active & tags_empty;
      tag_lost <= post_valid & tags_full;
    end
  end

endmodule
