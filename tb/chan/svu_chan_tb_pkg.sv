`timescale 1ns/1ps

package svu_chan_tb_pkg;

  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } decode_t;

  // data bit j sits at code position p(j), the j-th non-power of two from 3 to 71
  function automatic logic [63:0][6:0] make_positions();
    logic [63:0][6:0] positions;
    int unsigned index;
    positions = '0;
    index = 0;
    for (int unsigned position = 3; position <= 71; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[index] = 7'(position);
        index++;
      end
    end
    return positions;
  endfunction

  localparam logic [63:0][6:0] POSITION = make_positions();

  function automatic logic [6:0][63:0] make_check_masks();
    logic [6:0][63:0] masks;
    masks = '0;
    for (int j = 0; j < 64; j++) begin
      for (int i = 0; i < 7; i++) begin
        masks[i][j] = POSITION[j][i];
      end
    end
    return masks;
  endfunction

  localparam logic [6:0][63:0] CHECK_MASK = make_check_masks();

  function automatic logic [7:0] ecc_encode(logic [63:0] data);
    logic [7:0] check;
    for (int i = 0; i < 7; i++) begin
      check[i] = ^(data & CHECK_MASK[i]);
    end
    check[7] = ^{data, check[6:0]};
    return check;
  endfunction

  function automatic decode_t ecc_decode(logic [63:0] data, logic [7:0] check);
    decode_t result;
    logic [7:0] recomputed;
    logic [6:0] syndrome;
    logic parity;
    recomputed = ecc_encode(data);
    syndrome = check[6:0] ^ recomputed[6:0];
    parity = ^{data, check};
    result.data = data;
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    if (parity == 1'b0) begin
      result.uncorrectable = (syndrome != 7'd0);
    end else if (syndrome == 7'd0 || $onehot(syndrome)) begin
      result.corrected = 1'b1;
    end else begin
      result.uncorrectable = 1'b1;
      for (int j = 0; j < 64; j++) begin
        if (POSITION[j] == syndrome) begin
          result.data[j] = ~data[j];
          result.corrected = 1'b1;
          result.uncorrectable = 1'b0;
        end
      end
    end
    return result;
  endfunction

  // lane 0 carries the even bytes of each transfer, lane 1 the odd ones
  function automatic logic [127:0] interleave(logic [63:0] lane0, logic [63:0] lane1);
    logic [127:0] beat;
    for (int t = 0; t < 8; t++) begin
      beat[16*t +: 8] = lane0[8*t +: 8];
      beat[16*t+8 +: 8] = lane1[8*t +: 8];
    end
    return beat;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // one lane word of one DRAM beat, distinct for every seed, epoch, address, beat and lane
  function automatic logic [63:0] lane_word(int unsigned seed, int unsigned epoch, logic [25:0] addr,
                                            int unsigned beat, int unsigned lane);
    logic [63:0] key;
    key = {seed[19:0], epoch[14:0], addr, beat[1:0], lane[0]};
    return mix64(key ^ mix64(64'(seed)));
  endfunction

endpackage
