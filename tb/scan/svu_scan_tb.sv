module svu_scan_tb #(
  parameter int CHAINS = 2
);

  localparam int HALF_PERIOD = 5;
  localparam int MARKER_BITS = 32;
  localparam logic [MARKER_BITS-1:0] MARKER = 32'hE2B4_1F69;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [4095:0]     noise = '0;

  svu_scan_dut u_dut (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .noise    (noise),
    .scan_out (scan_out)
  );

  string level;
  string chains_file;
  string line [CHAINS];
  string extra;
  int    length [CHAINS];
  bit    inverted [CHAINS];
  logic  stream [CHAINS][$];
  logic  seen [CHAINS][$];
  int    file;
  int    seed;
  int    longest;
  int    cycles;
  int    failed;
  logic [31:0] state;

  // a line of the chains file past its first fields, without the newline
  function automatic string reason(string text, int fields);
    int position = 0;
    int last = text.len() - 1;
    for (int field = 0; field < fields; field++) begin
      while (position < text.len() && text[position] != " ") position++;
      while (position < text.len() && text[position] == " ") position++;
    end
    while (last >= position && (text[last] == "\n" || text[last] == " ")) last--;
    return text.substr(position, last);
  endfunction

  function automatic string polarity(bit flag);
    return flag ? "inverted" : "not inverted";
  endfunction

  // shifts of the stream until the marker comes out, and its polarity
  function automatic int marker_delay(int chain, output bit flipped);
    for (int delay = 0; delay + MARKER_BITS <= cycles; delay++) begin
      logic [MARKER_BITS-1:0] window;
      for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++) begin
        window[MARKER_BITS-1-bit_index] = seen[chain][delay+bit_index];
      end
      if (window === MARKER || window === ~MARKER) begin
        flipped = window === ~MARKER;
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    if (!$value$plusargs("level=%s", level) || !$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "scan-sim: +level= and +chains= are needed");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // lengths and inversions traced in the netlist
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $fatal(1, "scan-sim: %s is missing", chains_file);
    end
    longest = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      int flag;
      if ($fgets(line[chain], file) == 0) begin
        $fatal(1, "scan-sim: %s ends before chain %0d", chains_file, chain);
      end
      if ($sscanf(line[chain], "%d %d %d", index, length[chain], flag) != 3) begin
        length[chain] = -1;
        flag = 0;
      end
      if (index != chain) begin
        $fatal(1, "scan-sim: line %0d of %s is for chain %0d", chain + 1, chains_file, index);
      end
      inverted[chain] = flag[0];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if ($fgets(extra, file) != 0) begin
      $fatal(1, "scan-sim: %s has more than %0d chains", chains_file, CHAINS);
    end
    $fclose(file);

    // marker, then a seeded xorshift stream
    cycles = MARKER_BITS + 2 * longest;
    state = 32'(seed) ^ 32'h9E37_79B9;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain].push_back(cycle < MARKER_BITS ? MARKER[MARKER_BITS-1-cycle] : state[0]);
      end
    end

    // shift: scan_out is sampled before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      for (int word = 0; word < 128; word++) begin
        noise[32*word +: 32] = $urandom();
      end
      #HALF_PERIOD;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
      scan_clk = 1'b1;
      #HALF_PERIOD;
      scan_clk = 1'b0;
    end

    // compare each output with its input, delayed by the chain's length
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first;
      int delay;
      bit flipped;
      string found;
      wrong = 0;
      first = -1;
      if (length[chain] >= 0) begin
        for (int cycle = length[chain]; cycle < cycles; cycle++) begin
          if (seen[chain][cycle] !== (stream[chain][cycle-length[chain]] ^ inverted[chain])) begin
            wrong++;
            first = first < 0 ? cycle : first;
          end
        end
      end
      delay = marker_delay(chain, flipped);
      found = delay < 0 ? "marker not seen" :
              $sformatf("marker out after %0d shifts, %s", delay, polarity(flipped));
      if (length[chain] < 0) begin
        failed++;
        $display("%s chain %0d length unknown FAIL (%s; %s)", level, chain, reason(line[chain], 2), found);
      end else if (wrong != 0) begin
        failed++;
        $display("%s chain %0d length %0d %s FAIL (%0d of %0d bits wrong from shift %0d; %s)", level, chain,
                 length[chain], polarity(inverted[chain]), wrong, cycles - length[chain], first, found);
      end else begin
        $display("%s chain %0d length %0d %s PASS", level, chain, length[chain], polarity(inverted[chain]));
      end
    end

    if (failed != 0) begin
      $display("scan-sim: %s FAIL, %0d of %0d chains, %0d shifts", level, failed, CHAINS, cycles);
      $fatal(1);
    end
    $display("scan-sim: %s PASS, %0d chains, %0d shifts", level, CHAINS, cycles);
    $finish;
  end

endmodule
