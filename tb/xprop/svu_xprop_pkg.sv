`timescale 1ns/1ps

package svu_xprop_pkg;

  localparam int PERIOD_PS = 937;

  // PHY window around the capture edge, for an insertion of 280 ps
  localparam int SETUP_PS = 220;
  localparam int HOLD_PS = 170;

  // arrays of the traffic
  localparam logic [27:0] PTR_BASE = 28'h0001001;
  localparam logic [27:0] IDX_BASE = 28'h0002102;
  localparam logic [27:0] VAL_BASE = 28'h0003203;
  localparam logic [27:0] X_BASE = 28'h0004300;
  localparam int NUM_ROWS = 64;
  localparam int NUM_COLS = 64;

  // row r holds nonzeros 2r and 2r + 1, and every other line reads zero
  function automatic logic [31:0] memory_word(input logic [27:0] line, input int word);
    int element;
    memory_word = '0;
    if (line >= PTR_BASE && line < PTR_BASE + 28'd5) begin
      element = 16 * int'(line - PTR_BASE) + word;
      memory_word = 32'(2 * element);
    end else if (line >= IDX_BASE && line < IDX_BASE + 28'd8) begin
      element = 16 * int'(line - IDX_BASE) + word;
      memory_word = 32'((5 * element) % NUM_COLS);
    end else if (line >= VAL_BASE && line < VAL_BASE + 28'd8) begin
      element = 16 * int'(line - VAL_BASE) + word;
      memory_word = 32'h3f800000 + 32'(element);
    end else if (line >= X_BASE && line < X_BASE + 28'd4) begin
      element = 16 * int'(line - X_BASE) + word;
      memory_word = 32'h40000000 + 32'(element);
    end
  endfunction

  // line of a channel line address
  function automatic logic [27:0] channel_line(input int channel, input logic [25:0] address);
    channel_line = {address, 2'(channel) ^ address[7:6]};
  endfunction

  // lane l of beat b takes the beat's bytes 2t + l
  function automatic logic [63:0] lane_word(input logic [27:0] line, input int beat, input int lane);
    logic [127:0] beat_bytes;
    for (int word = 0; word < 4; word++) begin
      beat_bytes[32 * word +: 32] = memory_word(line, 4 * beat + word);
    end
    for (int transfer = 0; transfer < 8; transfer++) begin
      lane_word[8 * transfer +: 8] = beat_bytes[8 * (2 * transfer + lane) +: 8];
    end
  endfunction

  // extended Hamming (72,64) check bits
  function automatic logic [7:0] check_bits(input logic [63:0] data);
    logic [31:0] position;
    check_bits = '0;
    position = 32'd3;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      while ((position & (position - 32'd1)) == 32'd0) begin
        position = position + 32'd1;
      end
      for (int check = 0; check < 7; check++) begin
        if (position[check]) begin
          check_bits[check] = check_bits[check] ^ data[bit_index];
        end
      end
      position = position + 32'd1;
    end
    check_bits[7] = (^data) ^ (^check_bits[6:0]);
  endfunction

endpackage
