`timescale 1ns/1ps

package svu_ref_pkg;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam int DENSE_LOOP_LIMIT = 1 << 20;
  localparam int DENSE_READ_LIMIT = 1 << 14;

  // random numbers, xorshift64* so that every simulator draws the same sequence
  class svu_ref_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 1;
      end
      void'(next64());
      void'(next64());
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int unsigned next32();
      longint unsigned value;
      value = next64();
      return int'(value[63:32]);
    endfunction

    function int unsigned below(int unsigned count);
      if (count == 0) begin
        return 0;
      end
      return int'(next64() % longint'(count));
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      if (high <= low) begin
        return low;
      end
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // address interleave of the four channels
  function automatic logic [1:0] line_channel(logic [27:0] line);
    return line[1:0] ^ line[9:8];
  endfunction

  function automatic logic [25:0] channel_address(logic [27:0] line);
    return line[27:2];
  endfunction

  function automatic logic [27:0] channel_line(logic [1:0] channel, logic [25:0] address);
    return {address, channel ^ address[7:6]};
  endfunction

  // extended hamming (72,64) code
  function automatic int code_position(int bit_index);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < bit_index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        count++;
      end
    end
    return position;
  endfunction

  function automatic logic [63:0] ecc_mask(int check_index);
    logic [63:0] mask;
    for (int j = 0; j < 64; j++) begin
      mask[j] = ((code_position(j) >> check_index) & 1) != 0;
    end
    return mask;
  endfunction

  localparam logic [63:0] ECC_MASKS [7] = '{ecc_mask(0), ecc_mask(1), ecc_mask(2), ecc_mask(3), ecc_mask(4), ecc_mask(5),
                                             ecc_mask(6)};

  function automatic logic [6:0] ecc_syndrome_bits(logic [63:0] data);
    logic [6:0] check;
    for (int i = 0; i < 7; i++) begin
      check[i] = ^(data & ECC_MASKS[i]);
    end
    return check;
  endfunction

  function automatic logic [7:0] ecc_encode(logic [63:0] data);
    logic [6:0] check;
    check = ecc_syndrome_bits(data);
    return {^{data, check}, check};
  endfunction

  typedef enum int {
    ECC_CLEAN,
    ECC_CORRECTED,
    ECC_UNCORRECTABLE
  } ecc_outcome_e;

  function automatic ecc_outcome_e ecc_classify(logic [63:0] data, logic [7:0] check);
    logic [6:0] syndrome;
    logic parity;
    int value;
    syndrome = check[6:0] ^ ecc_syndrome_bits(data);
    parity = ^{data, check};
    value = int'(syndrome);
    if (parity == 1'b0) begin
      return (value == 0) ? ECC_CLEAN : ECC_UNCORRECTABLE;
    end
    if (value == 0 || (value & (value - 1)) == 0) begin
      return ECC_CORRECTED;
    end
    if (value >= 3 && value <= 71) begin
      return ECC_CORRECTED;
    end
    return ECC_UNCORRECTABLE;
  endfunction

  // lane words of a core beat: beat byte 2t on lane 0 and 2t+1 on lane 1, transfer t in byte t
  function automatic logic [63:0] lane_word(logic [127:0] beat, int lane);
    logic [63:0] word;
    for (int t = 0; t < 8; t++) begin
      word[8*t +: 8] = beat[8*(2*t + lane) +: 8];
    end
    return word;
  endfunction

  // dram image
  class svu_ref_memory;
    logic [511:0] lines [logic [27:0]];
    logic [3:0] poison [logic [27:0]];
    logic [3:0] correctable [logic [27:0]];

    function logic [511:0] fill_pattern(logic [27:0] line);
      logic [511:0] value;
      logic [31:0] word;
      for (int w = 0; w < 16; w++) begin
        word = (32'(line) * 32'h9e37_79b1) ^ (32'(w) * 32'h85eb_ca6b) ^ 32'h5a5a_0000;
        value[32*w +: 32] = word;
      end
      return value;
    endfunction

    function logic [511:0] read_line(logic [27:0] line);
      if (lines.exists(line)) begin
        return lines[line];
      end
      return fill_pattern(line);
    endfunction

    function void write_line(logic [27:0] line, logic [511:0] value);
      lines[line] = value;
    endfunction

    function logic [27:0] element_line(logic [27:0] base, logic [31:0] index);
      return base + 28'(index >> 4);
    endfunction

    function logic [31:0] read_element(logic [27:0] base, logic [31:0] index);
      logic [511:0] value;
      value = read_line(element_line(base, index));
      return value[32*index[3:0] +: 32];
    endfunction

    function void write_element(logic [27:0] base, logic [31:0] index, logic [31:0] element);
      logic [27:0] line;
      logic [511:0] value;
      line = element_line(base, index);
      value = read_line(line);
      value[32*index[3:0] +: 32] = element;
      lines[line] = value;
    endfunction

    function logic [3:0] poison_of(logic [27:0] line);
      if (poison.exists(line)) begin
        return poison[line];
      end
      return 4'd0;
    endfunction

    function logic [3:0] correctable_of(logic [27:0] line);
      if (correctable.exists(line)) begin
        return correctable[line];
      end
      return 4'd0;
    endfunction

    function bit line_poisoned(logic [27:0] line);
      return poison_of(line) != 4'd0;
    endfunction

    function bit element_poisoned(logic [27:0] base, logic [31:0] index);
      logic [3:0] beats;
      beats = poison_of(element_line(base, index));
      return beats[index[3:2]];
    endfunction

    function void clear();
      lines.delete();
      poison.delete();
      correctable.delete();
    endfunction
  endclass

  // descriptor copy of a region
  typedef struct {
    bit enable;
    bit gather;
    int unsigned pitch_log2;
    int unsigned num_rows;
    int unsigned num_cols;
    logic [27:0] ptr_base;
    logic [27:0] idx_base;
    logic [27:0] val_base;
    logic [27:0] x_base;
  } svu_ref_desc_t;

  function automatic int unsigned effective_pitch(svu_ref_desc_t desc);
    if (desc.pitch_log2 < 6) begin
      return 6;
    end
    if (desc.pitch_log2 > 15) begin
      return 15;
    end
    return desc.pitch_log2;
  endfunction

  typedef struct packed {
    logic [255:0] data;
    logic [1:0] resp;
    logic [5:0] id;
    logic last;
  } svu_ref_beat_t;

  // expected response of one AR and the lines that it may read
  class svu_ref_burst;
    logic [5:0] id;
    logic [39:0] address;
    int unsigned length;
    svu_ref_beat_t beats [$];
    logic [27:0] reads [$];  // lines that the burst may read, the next pointer line included
    bit model_error;
    string note;

    function void add_beat(logic [255:0] data, logic [1:0] resp);
      svu_ref_beat_t beat;
      beat.data = (resp == RESP_OKAY) ? data : '0;
      beat.resp = resp;
      beat.id = id;
      beat.last = (beats.size() + 1 == length);
      beats.push_back(beat);
    endfunction
  endclass

  class svu_ref_model;
    svu_ref_memory memory;

    function new(svu_ref_memory image);
      memory = image;
    endfunction

    function svu_ref_burst expect_burst(svu_ref_desc_t desc, logic [5:0] id, logic [39:0] address,
                                        logic [7:0] length, logic [2:0] size, logic [1:0] burst);
      svu_ref_burst result;
      int unsigned pitch;
      int unsigned row_beats;
      int unsigned done;
      int unsigned count;
      logic [37:0] offset;
      longint unsigned row;
      int unsigned first_beat;

      result = new();
      result.id = id;
      result.address = address;
      result.length = int'(length) + 1;

      if (burst != BURST_INCR || size != 3'd5 || !desc.enable) begin
        for (int i = 0; i < result.length; i++) begin
          result.add_beat('0, RESP_SLVERR);
        end
        return result;
      end

      pitch = effective_pitch(desc);
      row_beats = 1 << (pitch - 5);
      done = 0;
      while (done < result.length) begin
        offset = address[37:0] + 38'(32 * done);
        row = longint'(offset >> pitch);
        first_beat = int'((offset & ((38'd1 << pitch) - 1)) >> 5);
        count = row_beats - first_beat;
        if (count > result.length - done) begin
          count = result.length - done;
        end
        row_segment(result, desc, row, first_beat, first_beat + count - 1);
        done += count;
      end
      return result;
    endfunction

    function void add_read(svu_ref_burst result, logic [27:0] line);
      foreach (result.reads[i]) begin
        if (result.reads[i] == line) begin
          return;
        end
      end
      result.reads.push_back(line);
    endfunction

    function void row_segment(svu_ref_burst result, svu_ref_desc_t desc, longint unsigned row,
                              int unsigned first_beat, int unsigned last_beat);
      logic [31:0] start;
      logic [31:0] stop;
      logic [27:0] start_line;
      logic [27:0] stop_line;

      if (row >= longint'(desc.num_rows)) begin
        for (int unsigned b = first_beat; b <= last_beat; b++) begin
          result.add_beat('0, RESP_OKAY);
        end
        return;
      end

      start_line = memory.element_line(desc.ptr_base, 32'(row));
      stop_line = memory.element_line(desc.ptr_base, 32'(row + 1));
      add_read(result, start_line);
      add_read(result, stop_line);
      if (((row + 1) | 15) + 1 <= longint'(desc.num_rows)) begin
        add_read(result, stop_line + 28'd1);
      end
      if (memory.line_poisoned(start_line) || memory.line_poisoned(stop_line)) begin
        for (int unsigned b = first_beat; b <= last_beat; b++) begin
          result.add_beat('0, RESP_SLVERR);
        end
        return;
      end

      start = memory.read_element(desc.ptr_base, 32'(row));
      stop = memory.read_element(desc.ptr_base, 32'(row + 1));
      if (desc.gather) begin
        gather_segment(result, desc, start, stop, first_beat, last_beat);
      end else begin
        dense_segment(result, desc, start, stop, first_beat, last_beat);
      end
    endfunction

    function void dense_segment(svu_ref_burst result, svu_ref_desc_t desc, logic [31:0] start,
                                logic [31:0] stop, int unsigned first_beat, int unsigned last_beat);
      logic [255:0] data [];
      bit error [];
      longint unsigned count;
      longint unsigned current;
      longint unsigned column;
      longint unsigned limit;
      longint error_from;
      logic [31:0] k;
      int unsigned beats;

      beats = last_beat - first_beat + 1;
      data = new[beats];
      error = new[beats];
      foreach (data[i]) begin
        data[i] = '0;
        error[i] = 1'b0;
      end

      count = (stop > start) ? longint'(stop - start) : 0;
      limit = (count < DENSE_READ_LIMIT) ? count : DENSE_READ_LIMIT;
      for (longint unsigned i = 0; i < limit; i += 16) begin
        add_read(result, memory.element_line(desc.idx_base, start + 32'(i)));
        add_read(result, memory.element_line(desc.val_base, start + 32'(i)));
      end
      if (limit > 0) begin
        add_read(result, memory.element_line(desc.idx_base, start + 32'(limit - 1)));
        add_read(result, memory.element_line(desc.val_base, start + 32'(limit - 1)));
      end

      current = first_beat;
      error_from = -1;
      for (longint unsigned i = 0; i < count; i++) begin
        if (i >= DENSE_LOOP_LIMIT) begin
          result.model_error = 1'b1;
          result.note = "dense row too long for the model";
          break;
        end
        k = start + 32'(i);
        if (memory.element_poisoned(desc.idx_base, k)) begin
          error_from = longint'(current);
          break;
        end
        column = longint'(memory.read_element(desc.idx_base, k));
        if (column >= 8 * (longint'(last_beat) + 1)) begin
          break;
        end
        if (column >= 8 * (current + 1)) begin
          current = column / 8;
        end
        if (column >= 8 * current && column < longint'(desc.num_cols)) begin
          data[current - first_beat][32*(column % 8) +: 32] = memory.read_element(desc.val_base, k);
          if (memory.element_poisoned(desc.val_base, k)) begin
            error[current - first_beat] = 1'b1;
          end
        end
      end

      if (error_from >= 0) begin
        for (longint b = error_from; b <= longint'(last_beat); b++) begin
          error[b - first_beat] = 1'b1;
        end
      end
      for (int unsigned b = 0; b < beats; b++) begin
        result.add_beat(data[b], error[b] ? RESP_SLVERR : RESP_OKAY);
      end
    endfunction

    function void gather_segment(svu_ref_burst result, svu_ref_desc_t desc, logic [31:0] start,
                                 logic [31:0] stop, int unsigned first_beat, int unsigned last_beat);
      logic [255:0] data;
      bit error;
      bit poisoned;
      longint unsigned count;
      longint unsigned position;
      logic [31:0] k;
      logic [31:0] column;
      logic [27:0] x_line;

      count = (stop > start) ? longint'(stop - start) : 0;
      poisoned = 1'b0;
      for (int unsigned b = first_beat; b <= last_beat; b++) begin
        data = '0;
        error = poisoned;
        for (int e = 0; e < 8; e++) begin
          position = 8 * longint'(b) + longint'(e);
          if (position >= count) begin
            break;
          end
          k = start + 32'(position);
          add_read(result, memory.element_line(desc.idx_base, k));
          if (poisoned) begin
            continue;
          end
          if (memory.element_poisoned(desc.idx_base, k)) begin
            poisoned = 1'b1;
            error = 1'b1;
            continue;
          end
          column = memory.read_element(desc.idx_base, k);
          x_line = memory.element_line(desc.x_base, column);
          add_read(result, x_line);
          data[32*e +: 32] = memory.read_element(desc.x_base, column);
          if (memory.element_poisoned(desc.x_base, column)) begin
            error = 1'b1;
          end
        end
        result.add_beat(data, error ? RESP_SLVERR : RESP_OKAY);
      end
    endfunction
  endclass

endpackage
