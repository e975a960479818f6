module svu_secded_decode (
  input  logic [71:0] word,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // data bit index takes the index-th integer from 3 upwards that is not a power of two
  function automatic logic [6:0] data_position(input int index);
    int count;
    data_position = '0;
    count = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          data_position = 7'(position);
        end
        count++;
      end
    end
  endfunction

  function automatic logic [63:0] check_mask(input logic [2:0] check_index);
    logic [6:0] position;
    for (int index = 0; index < 64; index++) begin
      position = data_position(index);
      check_mask[index] = position[check_index];
    end
  endfunction

  logic [6:0] syndrome;
  logic       parity;
  logic       in_range;

  // syndrome
  for (genvar i = 0; i < 7; i++) begin : g_check
    localparam logic [63:0] MASK = check_mask(3'(i));
    assign syndrome[i] = word[64+i] ^ (^(word[63:0] & MASK));
  end

  assign parity = ^word;

  // correction
  for (genvar j = 0; j < 64; j++) begin : g_data
    localparam logic [6:0] POSITION = data_position(j);
    assign data[j] = word[j] ^ (parity & (syndrome == POSITION));
  end

  // with odd parity a syndrome up to 71 names the flipped bit, 0 standing for check bit 7
  assign in_range = syndrome < 7'd72;
  assign corrected = parity & in_range;
  assign uncorrectable = parity ? ~in_range : |syndrome;

endmodule
