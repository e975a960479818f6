module svu_bank_arb (
  input logic clk,
  input logic rst,

  input logic       gather_valid,
  input logic       gather_half,
  input logic [6:0] gather_slot,

  input  logic [2:0] value_count,
  input  logic [1:0] value_lane,
  input  logic       value_half,
  input  logic [6:0] value_slot,
  output logic [2:0] value_grant,
  output logic       value_whole,

  input  logic [2:0] index_count,
  input  logic [1:0] index_lane,
  input  logic       index_half,
  input  logic [6:0] index_slot,
  output logic [2:0] index_grant,
  output logic       index_whole,

  output logic [7:0]      bank_ren,
  output logic [7:0][6:0] bank_raddr
);

  // a reader asks for a run of banks inside one half, in word order, and the value
  // request is granted whole or not at all
  logic       value_blocked;
  logic       index_blocked;
  logic [2:0] value_end;
  logic [2:0] index_room;

  assign value_blocked = gather_valid && (gather_half == value_half);
  assign index_blocked = gather_valid && (gather_half == index_half);
  assign value_grant = value_blocked ? 3'd0 : value_count;
  assign value_whole = !value_blocked && (value_count != '0);
  assign value_end = {1'b0, value_lane} + value_count;

  always_comb begin
    if (index_blocked) begin
      index_room = 3'd0;
    end else if ((value_count == '0) || value_blocked || (value_half != index_half)) begin
      index_room = 3'd4;
    end else if (index_lane < value_lane) begin
      index_room = {1'b0, value_lane} - {1'b0, index_lane};
    end else if ({1'b0, index_lane} >= value_end) begin
      index_room = 3'd4;
    end else begin
      index_room = 3'd0;
    end
  end

  assign index_grant = (index_count < index_room) ? index_count : index_room;
  assign index_whole = (index_count != '0) && (index_count <= index_room);

  // bank read ports, one cycle ahead of the data
  logic [7:0]      read_next;
  logic [7:0][6:0] address_next;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic       half;
      logic [2:0] lane;
      logic       gather_hit;
      logic       value_hit;
      logic       index_hit;
      half = (bank >= 4);
      lane = 3'(bank % 4);
      gather_hit = gather_valid && (gather_half == half);
      value_hit = !value_blocked && (value_half == half) && (lane >= {1'b0, value_lane}) && (lane < value_end);
      index_hit = (index_half == half) && (lane >= {1'b0, index_lane})
                  && (lane < {1'b0, index_lane} + index_grant);
      read_next[bank] = gather_hit || value_hit || index_hit;
      if (gather_hit) begin
        address_next[bank] = gather_slot;
      end else if (value_hit) begin
        address_next[bank] = value_slot;
      end else begin
        address_next[bank] = index_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ren <= '0;
    end else begin
      bank_ren <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_raddr <= address_next;
  end

endmodule
