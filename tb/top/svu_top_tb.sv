`timescale 1ns/1ps

module svu_top_tb;
  import svu_ref_pkg::*;

  localparam int SLOTS = 16;
  localparam int MAX_OUTSTANDING = 16;
  localparam int POSTED_LIMIT = 16;
  localparam int RETURN_LIMIT = 200;
  localparam int RETIRE_DELAY = 300;
  localparam logic [31:0] ID_VALUE = 32'h5356_0100;
  localparam logic [31:0] STATUS_READY = 32'h0001_0000;

  // eager posts a line once its data is ready, early posts it at acceptance and so keeps its order
  typedef enum int {
    TAGS_EAGER,
    TAGS_EARLY,
    TAGS_LATEST,
    TAGS_MIXED
  } tag_policy_e;

  // dut ports
  logic core_clk;
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic rd_clk [4][2];
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic axi_arvalid;
  wire axi_arready;
  logic [5:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  wire axi_rvalid;
  logic axi_rready;
  wire [255:0] axi_rdata;
  wire [5:0] axi_rid;
  wire [1:0] axi_rresp;
  wire axi_rlast;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic phy_valid [4][2];
  logic [63:0] phy_dq [4][2];
  logic [7:0] phy_ecc [4][2];
  wire ctl_req_valid [4];
  logic ctl_req_ready [4];
  wire [25:0] ctl_req_addr [4];
  wire [6:0] ctl_req_tag [4];
  logic ctl_tag_valid [4];
  logic [6:0] ctl_tag [4];

  svu_top dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .apb_clk (apb_clk),
    .apb_rst_n (apb_rst_n),
    .ch0_rd_clk0 (rd_clk[0][0]),
    .ch0_rd_clk1 (rd_clk[0][1]),
    .ch1_rd_clk0 (rd_clk[1][0]),
    .ch1_rd_clk1 (rd_clk[1][1]),
    .ch2_rd_clk0 (rd_clk[2][0]),
    .ch2_rd_clk1 (rd_clk[2][1]),
    .ch3_rd_clk0 (rd_clk[3][0]),
    .ch3_rd_clk1 (rd_clk[3][1]),
    .scan_clk (scan_clk),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid (axi_arid),
    .axi_araddr (axi_araddr),
    .axi_arlen (axi_arlen),
    .axi_arsize (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata (axi_rdata),
    .axi_rid (axi_rid),
    .axi_rresp (axi_rresp),
    .axi_rlast (axi_rlast),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .ch0_phy0_valid (phy_valid[0][0]),
    .ch0_phy0_dq (phy_dq[0][0]),
    .ch0_phy0_ecc (phy_ecc[0][0]),
    .ch0_phy1_valid (phy_valid[0][1]),
    .ch0_phy1_dq (phy_dq[0][1]),
    .ch0_phy1_ecc (phy_ecc[0][1]),
    .ch0_ctl_req_valid (ctl_req_valid[0]),
    .ch0_ctl_req_ready (ctl_req_ready[0]),
    .ch0_ctl_req_addr (ctl_req_addr[0]),
    .ch0_ctl_req_tag (ctl_req_tag[0]),
    .ch0_ctl_tag_valid (ctl_tag_valid[0]),
    .ch0_ctl_tag (ctl_tag[0]),
    .ch1_phy0_valid (phy_valid[1][0]),
    .ch1_phy0_dq (phy_dq[1][0]),
    .ch1_phy0_ecc (phy_ecc[1][0]),
    .ch1_phy1_valid (phy_valid[1][1]),
    .ch1_phy1_dq (phy_dq[1][1]),
    .ch1_phy1_ecc (phy_ecc[1][1]),
    .ch1_ctl_req_valid (ctl_req_valid[1]),
    .ch1_ctl_req_ready (ctl_req_ready[1]),
    .ch1_ctl_req_addr (ctl_req_addr[1]),
    .ch1_ctl_req_tag (ctl_req_tag[1]),
    .ch1_ctl_tag_valid (ctl_tag_valid[1]),
    .ch1_ctl_tag (ctl_tag[1]),
    .ch2_phy0_valid (phy_valid[2][0]),
    .ch2_phy0_dq (phy_dq[2][0]),
    .ch2_phy0_ecc (phy_ecc[2][0]),
    .ch2_phy1_valid (phy_valid[2][1]),
    .ch2_phy1_dq (phy_dq[2][1]),
    .ch2_phy1_ecc (phy_ecc[2][1]),
    .ch2_ctl_req_valid (ctl_req_valid[2]),
    .ch2_ctl_req_ready (ctl_req_ready[2]),
    .ch2_ctl_req_addr (ctl_req_addr[2]),
    .ch2_ctl_req_tag (ctl_req_tag[2]),
    .ch2_ctl_tag_valid (ctl_tag_valid[2]),
    .ch2_ctl_tag (ctl_tag[2]),
    .ch3_phy0_valid (phy_valid[3][0]),
    .ch3_phy0_dq (phy_dq[3][0]),
    .ch3_phy0_ecc (phy_ecc[3][0]),
    .ch3_phy1_valid (phy_valid[3][1]),
    .ch3_phy1_dq (phy_dq[3][1]),
    .ch3_phy1_ecc (phy_ecc[3][1]),
    .ch3_ctl_req_valid (ctl_req_valid[3]),
    .ch3_ctl_req_ready (ctl_req_ready[3]),
    .ch3_ctl_req_addr (ctl_req_addr[3]),
    .ch3_ctl_req_tag (ctl_req_tag[3]),
    .ch3_ctl_tag_valid (ctl_tag_valid[3]),
    .ch3_ctl_tag (ctl_tag[3])
  );

  // run settings
  string test_name;
  int unsigned seed;
  svu_ref_random rng;
  svu_ref_random step_rng;
  svu_ref_random clock_rng [4];
  svu_ref_memory memory;
  svu_ref_model model;
  bit four_state;
  int fail_count;
  int max_fails;
  string fail_label;
  bit finished;
  longint watchdog_us;

  // time base
  longint period_ps;
  longint high_ps;
  longint step_ps;
  longint clock_origin_ps;
  longint cycle;

  function automatic longint now_ps();
    realtime value;
    value = $realtime;
    return longint'(value * 1000.0);
  endfunction

  task automatic wait_until(longint time_ps);
    longint now;
    now = now_ps();
    if (time_ps > now) begin
      #(real'(time_ps - now) / 1000.0);
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= max_fails) begin
      $display("FAIL cycle %0d: %s%s", cycle, fail_label, message);
    end
    if (fail_count == max_fails && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, fail_count);
      $finish;
    end
  endfunction

  function automatic void progress(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic logic [63:0] unknown64(svu_ref_random source);
    logic [63:0] value;
    value = {source.next32(), source.next32()};
    if (four_state) begin
      value = 'x;
    end
    return value;
  endfunction

  // read clock schedule, one slot a period on every lane of a channel
  longint slot_edge [4][2][SLOTS];
  longint lane_offset_ps [4][2];
  longint common_phase_ps [4];
  int common_direction [4];
  longint lane_phase_ps [4][2];
  int lane_direction [4][2];
  int common_step_ps;
  longint common_span_ps;
  int lane_step_ps;
  longint lane_span_ps;
  int fast_slots [4];
  longint fast_shift_ps [4];

  // slot contents
  bit slot_full [4][SLOTS];
  bit slot_last [4][SLOTS];
  logic [1:0] slot_lanes [4][SLOTS];
  int slot_epoch [4][SLOTS];
  logic [63:0] slot_dq [4][2][SLOTS];
  logic [7:0] slot_ecc [4][2][SLOTS];
  int channel_epoch [4];
  int lane_lines_done [4][2];
  int lane_beats [4][2];
  longint slots_filled [4];
  bit phy_junk;
  bit phy_busy;
  bit spurious_request [4];
  int lane_fault_request [4];

  // a fast burst pulls each slot a third of a period earlier than the last, as a PHY clock fault would
  function automatic void plan_slot(int c, longint n);
    int step;
    if (fast_slots[c] > 0) begin
      fast_slots[c]--;
      fast_shift_ps[c] -= period_ps / 3;
    end
    step = int'(clock_rng[c].range(0, common_step_ps));
    common_phase_ps[c] += common_direction[c] * step;
    if (common_phase_ps[c] >= common_span_ps) begin
      common_direction[c] = -1;
    end
    if (common_phase_ps[c] <= 0) begin
      common_direction[c] = 1;
    end
    for (int l = 0; l < 2; l++) begin
      step = int'(clock_rng[c].range(0, lane_step_ps));
      lane_phase_ps[c][l] += lane_direction[c][l] * step;
      if (lane_phase_ps[c][l] >= lane_span_ps) begin
        lane_direction[c][l] = -1;
      end
      if (lane_phase_ps[c][l] <= -lane_span_ps) begin
        lane_direction[c][l] = 1;
      end
      slot_edge[c][l][n % SLOTS] = clock_origin_ps + n * period_ps + common_phase_ps[c]
                                   + lane_offset_ps[c][l] + lane_phase_ps[c][l] + fast_shift_ps[c];
    end
  endfunction

  // Lanes change their data only on four instants a core period, midway between the core clock's own steps, and the
  // core and read clocks fall on them too. Each time step evaluates every clock gate of the design, so shared steps
  // keep the runs short. A beat is driven on the first instant from a third of a period before its edge and turns to
  // junk on the first instant after the edge, so the falling edges on either side see junk. The PHY window at the pins
  // is left to STA, since this simulation has no delays.
  function automatic longint data_instant(longint earliest);
    longint base;
    longint k;
    longint instant;
    base = clock_origin_ps - 4 * period_ps + period_ps / 8;
    k = (earliest - base) * 4 / period_ps;
    instant = base + k * period_ps / 4;
    while (instant < earliest) begin
      k++;
      instant = base + k * period_ps / 4;
    end
    return instant;
  endfunction

  task automatic run_read_clock(int c, int l);
    longint n;
    longint edge_time;
    n = 0;
    forever begin
      edge_time = slot_edge[c][l][n % SLOTS];
      wait_until(edge_time);
      rd_clk[c][l] = 1'b1;
      wait_until(data_instant(edge_time + high_ps - period_ps / 8));
      rd_clk[c][l] = 1'b0;
      n++;
    end
  endtask

  task automatic run_lane(int c, int l);
    longint n;
    longint edge_time;
    int index;
    bit counted;
    n = 0;
    forever begin
      edge_time = slot_edge[c][l][n % SLOTS];
      wait_until(data_instant(edge_time - period_ps / 3));

      // the first lane of the channel to reach a slot fills it
      if (slots_filled[c] == n) begin
        fill_slot(c, n);
        plan_slot(c, n + 4);
        slots_filled[c]++;
      end

      index = int'(n % SLOTS);
      counted = slot_full[c][index] && slot_last[c][index] && slot_epoch[c][index] == channel_epoch[c];
      if (slot_full[c][index] && slot_lanes[c][index][l]) begin
        phy_valid[c][l] = 1'b1;
        phy_dq[c][l] = slot_dq[c][l][index];
        phy_ecc[c][l] = slot_ecc[c][l][index];
      end else if (phy_busy) begin
        phy_valid[c][l] = 1'b1;
        phy_dq[c][l] = {clock_rng[c].next32(), clock_rng[c].next32()};
        phy_ecc[c][l] = ecc_encode(phy_dq[c][l]);
      end else if (phy_junk) begin
        phy_valid[c][l] = clock_rng[c].chance(30);
        phy_dq[c][l] = {clock_rng[c].next32(), clock_rng[c].next32()};
        phy_ecc[c][l] = 8'(clock_rng[c].next32());
      end else begin
        phy_valid[c][l] = 1'b0;
        phy_dq[c][l] = unknown64(clock_rng[c]);
        phy_ecc[c][l] = 8'(unknown64(clock_rng[c]));
      end
      wait_until(data_instant(edge_time + 1));
      phy_valid[c][l] = four_state ? 1'bx : clock_rng[c].chance(50);
      phy_dq[c][l] = unknown64(clock_rng[c]);
      phy_ecc[c][l] = 8'(unknown64(clock_rng[c]));
      if (counted && slot_epoch[c][index] == channel_epoch[c]) begin
        lane_lines_done[c][l]++;
      end
      n++;
    end
  endtask

  // controller models
  typedef struct {
    logic [6:0] tag;
    logic [27:0] line;
    longint accept_cycle;
    longint ready_cycle;
  } held_line_t;

  typedef struct {
    logic [1:0][63:0] dq;
    logic [1:0][7:0] ecc;
    logic [1:0] corrected;
    logic [1:0] uncorrectable;
    longint release_ps;
    bit last;
  } queued_beat_t;

  held_line_t held [4][$];
  queued_beat_t beat_fifo [4][$];
  logic [6:0] posted_tags [4][$];
  longint posted_accept [4][$];
  int lines_returned [4];
  bit tag_busy [4][128];
  int posted_peak [4];
  int tags_out [4];
  int tags_out_peak [4];
  int ready_percent;
  int latency_min;
  int latency_max;
  bit reorder;
  tag_policy_e tag_policy;
  int gap_percent;
  int held_limit;
  bit req_valid_seen [4];
  bit req_ready_seen [4];
  logic [25:0] req_addr_seen [4];
  logic [6:0] req_tag_seen [4];
  longint corr_expected [4];
  longint uncorr_expected [4];
  longint untagged_expected [4];
  longint taglost_expected [4];
  logic [31:0] status_expected;
  int overflow_state [4];
  int overflow_count [4];
  longint last_return_cycle [4];
  longint last_request_cycle [4];
  longint lines_served;
  int line_reads [logic [27:0]];

  // error injection
  bit stuck_on;
  int stuck_channel;
  int stuck_lane;
  int stuck_bit;
  bit stuck_value;
  int stuck_remaining;
  logic [1:0][71:0] forced_flips [logic [29:0]];

  function automatic void fill_slot(int c, longint n);
    int index;
    queued_beat_t beat;
    logic [127:0] data;
    index = int'(n % SLOTS);
    slot_full[c][index] = 1'b0;
    slot_last[c][index] = 1'b0;
    slot_lanes[c][index] = 2'b11;
    slot_epoch[c][index] = channel_epoch[c];
    if (core_rst_n !== 1'b1) begin
      return;
    end
    if (beat_fifo[c].size() > 0 && beat_fifo[c][0].release_ps <= now_ps()) begin
      beat = beat_fifo[c].pop_front();
      slot_full[c][index] = 1'b1;
      slot_last[c][index] = beat.last;
      for (int l = 0; l < 2; l++) begin
        slot_dq[c][l][index] = beat.dq[l];
        slot_ecc[c][l][index] = beat.ecc[l];
        corr_expected[c] += beat.corrected[l];
        uncorr_expected[c] += beat.uncorrectable[l];
        lane_beats[c][l]++;
      end
    end else if (fast_slots[c] > 0) begin
      data = {clock_rng[c].next32(), clock_rng[c].next32(), clock_rng[c].next32(), clock_rng[c].next32()};
      slot_full[c][index] = 1'b1;
      for (int l = 0; l < 2; l++) begin
        slot_dq[c][l][index] = lane_word(data, l);
        slot_ecc[c][l][index] = ecc_encode(lane_word(data, l));
        lane_beats[c][l]++;
      end
    end else if (lane_fault_request[c] >= 0 && beat_fifo[c].size() == 0) begin
      data = {clock_rng[c].next32(), clock_rng[c].next32(), clock_rng[c].next32(), clock_rng[c].next32()};
      slot_full[c][index] = 1'b1;
      slot_lanes[c][index] = 2'b01 << lane_fault_request[c];
      slot_dq[c][lane_fault_request[c]][index] = lane_word(data, lane_fault_request[c]);
      slot_ecc[c][lane_fault_request[c]][index] = ecc_encode(lane_word(data, lane_fault_request[c]));
      lane_beats[c][lane_fault_request[c]]++;
      lane_fault_request[c] = -1;
    end else if (spurious_request[c] && beat_fifo[c].size() == 0) begin
      spurious_request[c] = 1'b0;
      data = {clock_rng[c].next32(), clock_rng[c].next32(), clock_rng[c].next32(), clock_rng[c].next32()};
      slot_full[c][index] = 1'b1;
      for (int l = 0; l < 2; l++) begin
        slot_dq[c][l][index] = lane_word(data, l);
        slot_ecc[c][l][index] = ecc_encode(lane_word(data, l));
        lane_beats[c][l]++;
      end
      untagged_expected[c]++;
    end
  endfunction

  function automatic void start_channel(int c);
    slots_filled[c] = 0;
    for (longint m = 0; m < 4; m++) begin
      plan_slot(c, m);
    end
  endfunction

  function automatic logic [71:0] flip_uncorrectable(logic [71:0] code);
    logic [71:0] result;
    int first;
    int second;
    int third;
    for (int attempt = 0; attempt < 200; attempt++) begin
      result = code;
      first = int'(step_rng.below(72));
      second = (first + 1 + int'(step_rng.below(71))) % 72;
      result[first] = ~result[first];
      result[second] = ~result[second];
      if (step_rng.chance(30)) begin
        third = int'(step_rng.below(72));
        if (third != first && third != second) begin
          result[third] = ~result[third];
        end
      end
      if (ecc_classify(result[63:0], result[71:64]) == ECC_UNCORRECTABLE) begin
        return result;
      end
    end
    fail("bench: no uncorrectable pattern found");
    return result;
  endfunction

  function automatic queued_beat_t make_beat(int c, logic [127:0] data, bit poisoned, bit correctable,
                                             logic [1:0][71:0] flips = '0);
    queued_beat_t beat;
    logic [71:0] code [2];
    int lane;
    int choice;
    for (int l = 0; l < 2; l++) begin
      code[l] = {ecc_encode(lane_word(data, l)), lane_word(data, l)} ^ flips[l];
    end
    if (poisoned) begin
      choice = int'(step_rng.below(3));
      for (int l = 0; l < 2; l++) begin
        if (choice == l || choice == 2) begin
          code[l] = flip_uncorrectable(code[l]);
        end
      end
    end else if (correctable) begin
      lane = int'(step_rng.below(2));
      choice = int'(step_rng.below(72));
      code[lane][choice] = ~code[lane][choice];
    end
    if (stuck_on && stuck_channel == c) begin
      if (code[stuck_lane][stuck_bit] != stuck_value) begin
        code[stuck_lane][stuck_bit] = stuck_value;
        stuck_remaining--;
        if (stuck_remaining == 0) begin
          stuck_on = 1'b0;
        end
      end
    end
    for (int l = 0; l < 2; l++) begin
      beat.dq[l] = code[l][63:0];
      beat.ecc[l] = code[l][71:64];
      beat.corrected[l] = ecc_classify(code[l][63:0], code[l][71:64]) == ECC_CORRECTED;
      beat.uncorrectable[l] = ecc_classify(code[l][63:0], code[l][71:64]) == ECC_UNCORRECTABLE;
    end
    beat.last = 1'b0;
    beat.release_ps = 0;
    return beat;
  endfunction

  function automatic void queue_line(int c, held_line_t entry);
    logic [511:0] data;
    logic [3:0] poison;
    logic [3:0] correctable;
    queued_beat_t beat;
    logic [1:0][71:0] flips;
    longint release_time;
    data = memory.read_line(entry.line);
    poison = memory.poison_of(entry.line);
    correctable = memory.correctable_of(entry.line);
    release_time = now_ps();
    if (entry.ready_cycle > cycle) begin
      release_time += (entry.ready_cycle - cycle) * period_ps;
    end
    for (int b = 0; b < 4; b++) begin
      // a beat with forced flips carries them in place of a random uncorrectable pattern. Associative arrays
      // are read only inside an if on exists(): read in an arm of a conditional, a missing key was added with
      // a random value under Verilator's random initialization, and every beat got random flips
      flips = '0;
      if (forced_flips.exists({entry.line, 2'(b)})) begin
        flips = forced_flips[{entry.line, 2'(b)}];
      end
      beat = make_beat(c, data[128*b +: 128], poison[b] && flips == '0, correctable[b], flips);
      if (b > 0 && gap_percent > 0 && step_rng.chance(gap_percent)) begin
        release_time += period_ps * longint'(step_rng.range(1, 2));
      end
      beat.release_ps = release_time;
      beat.last = (b == 3);
      beat_fifo[c].push_back(beat);
    end
    posted_tags[c].push_back(entry.tag);
    posted_accept[c].push_back(entry.accept_cycle);
    if (posted_tags[c].size() > posted_peak[c]) begin
      posted_peak[c] = posted_tags[c].size();
    end
    lines_served++;
  endfunction

  function automatic void post_line(int c, int index);
    held_line_t entry;
    entry = held[c][index];
    held[c].delete(index);
    queue_line(c, entry);
    ctl_tag_valid[c] = 1'b1;
    ctl_tag[c] = entry.tag;
  endfunction

  // once the channel is quiet, the tags of its held lines and then made-up tags are posted back to back, so the
  // 21st finds the tag queue full; the channel is left frozen for a core reset
  function automatic void overflow_step(int c);
    held_line_t entry;
    if (overflow_state[c] == 1) begin
      if (held[c].size() > 0 && beat_fifo[c].size() == 0 && posted_tags[c].size() == 0
          && cycle - last_return_cycle[c] > 40 && cycle - last_request_cycle[c] > 300) begin
        overflow_state[c] = 2;
        overflow_count[c] = 0;
      end
      return;
    end
    if (overflow_state[c] == 2) begin
      ctl_tag_valid[c] = 1'b1;
      ctl_tag[c] = 7'(step_rng.next32());
      if (held[c].size() > 0) begin
        entry = held[c].pop_front();
        ctl_tag[c] = entry.tag;
      end
      overflow_count[c]++;
      if (overflow_count[c] == 21) begin
        taglost_expected[c]++;
        overflow_state[c] = 3;
      end
    end
  endfunction

  function automatic void controller_reset(int c);
    held[c].delete();
    beat_fifo[c].delete();
    posted_tags[c].delete();
    posted_accept[c].delete();
    lines_returned[c] = 0;
    tags_out[c] = 0;
    tags_out_peak[c] = 0;
    lane_lines_done[c][0] = 0;
    lane_lines_done[c][1] = 0;
    channel_epoch[c]++;
    for (int t = 0; t < 128; t++) begin
      tag_busy[c][t] = 1'b0;
    end
    corr_expected[c] = 0;
    uncorr_expected[c] = 0;
    untagged_expected[c] = 0;
    taglost_expected[c] = 0;
    overflow_state[c] = 0;
    last_return_cycle[c] = cycle;
    last_request_cycle[c] = cycle;
    lane_fault_request[c] = -1;
    fast_slots[c] = 0;
    lane_beats[c][0] = 0;
    lane_beats[c][1] = 0;
    spurious_request[c] = 1'b0;
    req_valid_seen[c] = 1'b0;
    req_ready_seen[c] = 1'b0;
  endfunction

  function automatic bit controller_idle(int c);
    return held[c].size() == 0 && beat_fifo[c].size() == 0 && posted_tags[c].size() == 0;
  endfunction

  // reads issued by the host
  class tb_read;
    logic [5:0] id;
    logic [39:0] address;
    logic [7:0] length;
    logic [2:0] size;
    logic [1:0] burst;
    svu_ref_burst options [$];
    bit alive [$];
    logic [27:0] lines [$];
    logic [1:0] responses [$];
    int beat;
    longint accept_cycle;
    longint done_cycle;
  endclass

  tb_read ar_queue [$];
  tb_read ar_current;
  tb_read read_queue [$];
  tb_read retire_queue [$];
  int line_users [logic [27:0]];
  svu_ref_desc_t region_copy [4];

  // host settings and state
  int rready_percent;
  bit rready_hold;
  bit require_back_to_back;
  bit stream_open;
  bit ar_valid_seen;
  bit ar_ready_seen;
  bit r_valid_seen;
  bit r_ready_seen;
  logic [255:0] r_data_seen;
  logic [5:0] r_id_seen;
  logic [1:0] r_resp_seen;
  bit r_last_seen;
  longint last_progress_cycle;
  longint beats_received;
  longint reads_completed;
  bit ar_flood;

  // reset state
  bit bench_started;
  bit core_reset_request;
  bit core_checks_armed;
  int core_reset_cycles;
  longint core_release_cycle;
  longint core_release_ps;
  bit first_ar_pending;

  // throughput measurement
  bit measuring;
  longint measure_start;
  longint measure_end;
  longint measure_beats;

  function automatic void release_core();
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    core_release_ps = now_ps();
    core_reset_cycles = 0;
  endfunction

  function automatic void add_lines(tb_read read);
    foreach (read.options[i]) begin
      foreach (read.options[i].reads[j]) begin
        read.lines.push_back(read.options[i].reads[j]);
      end
    end
    read.lines = read.lines.unique();
    foreach (read.lines[i]) begin
      if (line_users.exists(read.lines[i])) begin
        line_users[read.lines[i]]++;
      end else begin
        line_users[read.lines[i]] = 1;
      end
    end
  endfunction

  function automatic void retire_lines(tb_read read);
    foreach (read.lines[i]) begin
      if (line_users.exists(read.lines[i])) begin
        line_users[read.lines[i]]--;
        if (line_users[read.lines[i]] <= 0) begin
          line_users.delete(read.lines[i]);
        end
      end
    end
  endfunction

  function automatic string describe_read(tb_read read);
    return $sformatf("AR id %0d addr 0x%010h len %0d size %0d burst %0d taken in cycle %0d", read.id, read.address,
                     read.length, read.size, read.burst, read.accept_cycle);
  endfunction

  function automatic string describe_beat(svu_ref_beat_t beat);
    return $sformatf("resp %0d last %0d id %0d data %064h", beat.resp, beat.last, beat.id, beat.data);
  endfunction

  function automatic bit beat_matches(svu_ref_beat_t expected, svu_ref_beat_t seen);
    return expected.data == seen.data && expected.resp == seen.resp && expected.id == seen.id
           && expected.last == seen.last;
  endfunction

  // scoreboard
  function automatic void take_beat(svu_ref_beat_t seen);
    tb_read read;
    bit any;
    int first;
    string lanes;
    svu_ref_beat_t expected;
    if (read_queue.size() == 0) begin
      fail($sformatf("R beat with no read outstanding: %s", describe_beat(seen)));
      return;
    end
    read = read_queue[0];
    any = 1'b0;
    first = -1;
    foreach (read.options[i]) begin
      if (read.alive[i]) begin
        if (first < 0) begin
          first = i;
        end
        if (beat_matches(read.options[i].beats[read.beat], seen)) begin
          any = 1'b1;
        end else begin
          read.alive[i] = 1'b0;
        end
      end
    end
    if (!any) begin
      expected = read.options[first].beats[read.beat];
      lanes = "";
      for (int e = 0; e < 8; e++) begin
        if (expected.data[32*e +: 32] != seen.data[32*e +: 32]) begin
          lanes = {lanes, $sformatf(" %0d", e)};
        end
      end
      fail($sformatf("%s beat %0d: expected %s, seen %s, lanes differing:%s", describe_read(read), read.beat,
                     describe_beat(expected), describe_beat(seen), lanes));
      read.alive[first] = 1'b1;
    end
    read.responses.push_back(seen.resp);
    read.beat++;
    beats_received++;
    last_progress_cycle = cycle;
    if (measuring) begin
      measure_beats++;
      measure_end = cycle;
    end
    stream_open = !seen.last;
    if (read.beat == int'(read.length) + 1) begin
      read.done_cycle = cycle;
      void'(read_queue.pop_front());
      retire_queue.push_back(read);
      reads_completed++;
    end
  endfunction

  function automatic void accept_request(int c, logic [25:0] address, logic [6:0] tag);
    held_line_t entry;
    logic [27:0] line;
    string owner;
    line = channel_line(2'(c), address);
    if (!line_users.exists(line)) begin
      owner = "";
      for (int other = 0; other < 4; other++) begin
        if (line_users.exists(channel_line(2'(other), address))) begin
          owner = $sformatf(", line 0x%07h of channel %0d is needed", channel_line(2'(other), address), other);
        end
      end
      fail($sformatf("channel %0d requested address 0x%07h (line 0x%07h) that no outstanding read needs%s", c,
                     address, line, owner));
    end
    if (tag_busy[c][tag]) begin
      fail($sformatf("channel %0d request reuses tag %0d before its line returned", c, tag));
    end
    tag_busy[c][tag] = 1'b1;
    tags_out[c]++;
    if (tags_out[c] > tags_out_peak[c]) begin
      tags_out_peak[c] = tags_out[c];
    end
    last_request_cycle[c] = cycle;
    if (line_reads.exists(line)) begin
      line_reads[line]++;
    end else begin
      line_reads[line] = 1;
    end
    entry.tag = tag;
    entry.line = line;
    entry.accept_cycle = cycle;
    entry.ready_cycle = cycle + longint'(step_rng.range(latency_min, latency_max));
    held[c].push_back(entry);
  endfunction

  function automatic void controller_step(int c, bit running);
    int returned;
    int chosen;
    int count;
    bit allowed;
    logic [6:0] tag;

    // request taken at this edge
    if (running && req_valid_seen[c] && req_ready_seen[c]) begin
      accept_request(c, req_addr_seen[c], req_tag_seen[c]);
    end
    if (running && core_checks_armed && req_valid_seen[c] && !req_ready_seen[c]) begin
      if (ctl_req_valid[c] !== 1'b1 || ctl_req_addr[c] !== req_addr_seen[c] || ctl_req_tag[c] !== req_tag_seen[c]) begin
        fail($sformatf("channel %0d dropped or changed a request before it was taken", c));
      end
    end

    // lines whose last beat has crossed the pins on both lanes
    returned = (lane_lines_done[c][0] < lane_lines_done[c][1]) ? lane_lines_done[c][0] : lane_lines_done[c][1];
    while (lines_returned[c] < returned && posted_tags[c].size() > 0) begin
      tag = posted_tags[c].pop_front();
      last_return_cycle[c] = cycle;
      if (cycle - posted_accept[c].pop_front() > RETURN_LIMIT) begin
        fail($sformatf("bench: controller %0d returned tag %0d after more than %0d cycles", c, tag, RETURN_LIMIT));
      end
      tag_busy[c][tag] = 1'b0;
      tags_out[c]--;
      lines_returned[c]++;
    end

    // post one tag and queue its beats
    ctl_tag_valid[c] = 1'b0;
    ctl_tag[c] = 7'(step_rng.next32());
    if (running && overflow_state[c] != 0) begin
      overflow_step(c);
    end else if (running && posted_tags[c].size() < POSTED_LIMIT) begin
      case (tag_policy)
        TAGS_EAGER: allowed = beat_fifo[c].size() <= 40;
        TAGS_EARLY: allowed = 1'b1;
        TAGS_LATEST: allowed = beat_fifo[c].size() == 0;
        default: allowed = beat_fifo[c].size() == 0 || (beat_fifo[c].size() <= 40 && step_rng.chance(50));
      endcase
      // oldest first once a line has waited 120 cycles, to keep every return within the limit
      chosen = -1;
      count = 0;
      if (allowed) begin
        foreach (held[c][i]) begin
          if (held[c][i].ready_cycle <= cycle || tag_policy == TAGS_EARLY) begin
            if (chosen < 0) begin
              chosen = i;
            end
            count++;
          end
        end
        if (reorder && tag_policy != TAGS_EARLY && chosen >= 0 && cycle - held[c][chosen].accept_cycle <= 120
            && count > 1) begin
          count = int'(step_rng.below(count));
          foreach (held[c][i]) begin
            if (held[c][i].ready_cycle <= cycle) begin
              if (count == 0) begin
                chosen = i;
              end
              count--;
            end
          end
        end
      end
      if (chosen >= 0) begin
        post_line(c, chosen);
      end
    end

    if (!running && phy_junk) begin
      ctl_tag_valid[c] = step_rng.chance(30);
    end

    // ready for the next request
    ctl_req_ready[c] = running && held[c].size() + posted_tags[c].size() < held_limit
                       && (ready_percent >= 100 || step_rng.chance(ready_percent));

    req_valid_seen[c] = ctl_req_valid[c] === 1'b1;
    req_ready_seen[c] = ctl_req_ready[c];
    req_addr_seen[c] = ctl_req_addr[c];
    req_tag_seen[c] = ctl_req_tag[c];
  endfunction

  function automatic bit region_busy(int n);
    foreach (ar_queue[i]) begin
      if (ar_queue[i].address[39:38] == 2'(n)) begin
        return 1'b1;
      end
    end
    foreach (read_queue[i]) begin
      if (read_queue[i].address[39:38] == 2'(n)) begin
        return 1'b1;
      end
    end
    return ar_current != null && ar_current.address[39:38] == 2'(n);
  endfunction

  function automatic void drop_traffic();
    status_expected = STATUS_READY;
    ar_queue.delete();
    read_queue.delete();
    retire_queue.delete();
    line_users.delete();
    ar_current = null;
    stream_open = 1'b0;
    for (int c = 0; c < 4; c++) begin
      controller_reset(c);
    end
  endfunction

  function automatic void host_step(bit running);
    svu_ref_beat_t seen;
    bit room;

    // transfers at this edge
    if (running && ar_valid_seen && ar_ready_seen && ar_current != null) begin
      ar_current.accept_cycle = cycle;
      read_queue.push_back(ar_current);
      if (first_ar_pending) begin
        first_ar_pending = 1'b0;
        if (cycle - core_release_cycle > 33) begin
          fail($sformatf("first AR after reset taken %0d cycles after release", cycle - core_release_cycle));
        end
      end
      ar_current = null;
      last_progress_cycle = cycle;
      if (measuring && measure_start < 0) begin
        measure_start = cycle;
      end
    end
    if (running && r_valid_seen && r_ready_seen) begin
      seen.data = r_data_seen;
      seen.resp = r_resp_seen;
      seen.id = r_id_seen;
      seen.last = r_last_seen;
      take_beat(seen);
    end else if (running && r_valid_seen && core_checks_armed) begin
      if (axi_rvalid !== 1'b1 || axi_rdata !== r_data_seen || axi_rid !== r_id_seen || axi_rresp !== r_resp_seen
          || axi_rlast !== r_last_seen) begin
        fail("R beat dropped or changed before it was taken");
      end
    end

    // first AR after a reset
    if (first_ar_pending && core_rst_n && cycle - core_release_cycle > 34) begin
      first_ar_pending = 1'b0;
      fail("first AR after reset not taken within 32 cycles");
    end

    // an AR stays in the queue until its last R beat is taken, so arready is low exactly while 16 are outstanding
    if (core_rst_n && core_checks_armed && cycle - core_release_cycle > 34) begin
      if (axi_arready !== (read_queue.size() < MAX_OUTSTANDING)) begin
        fail($sformatf("arready %b with %0d reads outstanding", axi_arready, read_queue.size()));
      end
    end

    // next AR, offered to a full queue too when ar_flood is set. The held AR is tested on its own line, because a
    // combined condition lost its 'ar_current == null' term in Verilator 5.046 and replaced a waiting AR.
    room = ar_flood || read_queue.size() < MAX_OUTSTANDING;
    if (ar_current != null) begin
      room = 1'b0;
    end
    if (room && core_rst_n && ar_queue.size() > 0) begin
      ar_current = ar_queue.pop_front();
    end
    if (ar_current != null) begin
      axi_arvalid = 1'b1;
      axi_arid = ar_current.id;
      axi_araddr = ar_current.address;
      axi_arlen = ar_current.length;
      axi_arsize = ar_current.size;
      axi_arburst = ar_current.burst;
    end else begin
      axi_arvalid = 1'b0;
      axi_arid = 6'(step_rng.next32());
      axi_araddr = {8'(step_rng.next32()), step_rng.next32()};
      axi_arlen = 8'(step_rng.next32());
      axi_arsize = 3'(step_rng.next32());
      axi_arburst = 2'(step_rng.next32());
    end

    // rready
    axi_rready = core_rst_n && !rready_hold && (rready_percent >= 100 || step_rng.chance(rready_percent));
    if (require_back_to_back && stream_open && axi_rready && axi_rvalid !== 1'b1 && running) begin
      fail($sformatf("R beats not back to back: rvalid low before beat %0d of %s",
                     (read_queue.size() > 0) ? read_queue[0].beat : 0,
                     (read_queue.size() > 0) ? describe_read(read_queue[0]) : "no read"));
      stream_open = 1'b0;
    end

    ar_valid_seen = axi_arvalid;
    ar_ready_seen = axi_arready === 1'b1;
    r_valid_seen = axi_rvalid === 1'b1;
    r_ready_seen = axi_rready;
    r_data_seen = axi_rdata;
    r_id_seen = axi_rid;
    r_resp_seen = axi_rresp;
    r_last_seen = axi_rlast === 1'b1;
  endfunction

  function automatic void core_step();
    bit running;
    if (!bench_started) begin
      return;
    end
    running = core_rst_n === 1'b1;

    // reset input
    if (core_reset_request) begin
      if (core_rst_n === 1'b1) begin
        drop_traffic();
      end
      core_rst_n = 1'b0;
      core_reset_cycles++;
      if (core_reset_cycles >= 8) begin
        core_checks_armed = 1'b1;
      end
    end else if (core_rst_n !== 1'b1) begin
      release_core();
    end

    // outputs held low in reset
    if (!core_rst_n && core_reset_cycles > 4) begin
      if (axi_arready !== 1'b0 || axi_rvalid !== 1'b0) begin
        fail("arready or rvalid not low in core reset");
      end
      for (int c = 0; c < 4; c++) begin
        if (ctl_req_valid[c] !== 1'b0) begin
          fail($sformatf("ctl_req_valid of channel %0d not low in core reset", c));
        end
      end
    end
    if (core_rst_n && core_checks_armed) begin
      if ($isunknown(axi_arready) || $isunknown(axi_rvalid)) begin
        fail("arready or rvalid unknown after reset");
      end
    end

    for (int c = 0; c < 4; c++) begin
      controller_step(c, running && core_rst_n);
    end
    host_step(running && core_rst_n);

    // retire the lines of finished reads
    while (retire_queue.size() > 0 && cycle - retire_queue[0].done_cycle > RETIRE_DELAY) begin
      retire_lines(retire_queue.pop_front());
    end

    // progress watchdog, which ends a stalled run at once because every later check would only repeat the stall
    if (read_queue.size() > 0 && cycle - last_progress_cycle > 20000) begin
      fail($sformatf("no R beat for 20000 cycles with %0d reads outstanding, head %s", read_queue.size(),
                     describe_read(read_queue[0])));
      if (!finished) begin
        finished = 1'b1;
        $display("BENCH FAIL %s: stalled", test_name);
        $finish;
      end
    end
  endfunction

  task automatic run_core_clock();
    longint edge_time;
    edge_time = clock_origin_ps;
    forever begin
      wait_until(edge_time);
      core_clk = 1'b1;
      cycle++;
      wait_until(edge_time + step_ps);
      core_step();
      wait_until(data_instant(edge_time + high_ps - period_ps / 8));
      core_clk = 1'b0;
      edge_time += period_ps;
    end
  endtask

  // register model
  localparam logic [31:0] FIELD_MASK [7] = '{32'h0000_0f03, 32'h00ff_ffff, 32'h00ff_ffff, 32'h0fff_ffff,
                                             32'h0fff_ffff, 32'h0fff_ffff, 32'h0fff_ffff};
  logic [31:0] region_register [4][7];
  bit apb_checks_armed;
  int apb_reset_cycles;

  function automatic bit register_listed(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word <= 12'h008) begin
      return 1'b1;
    end
    if (word >= 12'h010 && word <= 12'h04c) begin
      return 1'b1;
    end
    if (word >= 12'h100 && word < 12'h200) begin
      return word[5:2] <= 4'd6;
    end
    return 1'b0;
  endfunction

  function automatic bit core_register(logic [11:0] address);
    return address >= 12'h004 && address <= 12'h04f;
  endfunction

  function automatic logic [31:0] pitch_clamped(logic [31:0] value);
    logic [31:0] result;
    result = value;
    if (value[11:8] < 4'd6) begin
      result[11:8] = 4'd6;
    end
    return result;
  endfunction

  task automatic apb_step();
    @(posedge apb_clk);
    #2.5;
  endtask

  function automatic void apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = step_rng.chance(50);
    apb_paddr = 12'(step_rng.next32());
    apb_pwdata = step_rng.next32();
  endfunction

  // every access goes through one master process and is judged when it completes
  typedef enum int {
    CHECK_MODEL,
    CHECK_VALUE,
    CHECK_PEAK,
    CHECK_STATUS_AFTER_RESET,
    CHECK_STATUS_IN_RESET,
    CHECK_STATUS_OVERFLOW,
    CHECK_BUFFERS
  } apb_check_e;

  class apb_request;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    apb_check_e check;
    logic [31:0] expected;
    logic [31:0] rdata;
    bit slverr;
    int waits;
    bit aborted;
    bit done;
  endclass

  apb_request apb_requests [$];
  bit apb_busy;

  task automatic apb_access(apb_request request);
    request.aborted = 1'b0;
    request.waits = 0;
    request.rdata = '0;
    request.slverr = 1'b0;
    if (apb_rst_n !== 1'b1) begin
      request.aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request.write;
    apb_paddr = request.address;
    apb_pwdata = request.data;
    apb_step();
    apb_penable = 1'b1;
    forever begin
      if (apb_rst_n !== 1'b1) begin
        request.aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        request.rdata = apb_prdata;
        request.slverr = apb_pslverr === 1'b1;
        if ($isunknown(apb_pslverr) || (!request.write && $isunknown(apb_prdata))) begin
          fail($sformatf("APB access to 0x%03h completed with unknown pslverr or prdata", request.address));
        end
        break;
      end
      request.waits++;
      if (request.waits > 40) begin
        fail($sformatf("APB access to 0x%03h: pready low for 40 cycles", request.address));
        request.aborted = 1'b1;
        break;
      end
      apb_step();
    end
    if (!request.aborted) begin
      apb_step();
    end
    apb_idle();
  endtask

  function automatic void judge_write(apb_request request);
    bit expected_error;
    int region;
    int field;
    expected_error = !register_listed(request.address);
    if (register_listed(request.address) && request.address >= 12'h100) begin
      region = int'((request.address - 12'h100) >> 6);
      field = int'(request.address[5:2]);
      if (field == 0) begin
        if (region_register[region][0][0]) begin
          region_register[region][0][0] = request.data[0];
        end else begin
          region_register[region][0] = request.data & FIELD_MASK[0];
        end
      end else if (region_register[region][0][0]) begin
        expected_error = 1'b1;
      end else begin
        region_register[region][field] = request.data & FIELD_MASK[field];
      end
    end
    if (request.slverr != expected_error) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h: pslverr %0d, expected %0d", request.data, request.address,
                     request.slverr, expected_error));
    end
  endfunction

  // a lane that has written one beat since reset has seen exactly one. While the PHY keeps its contract a writer
  // sees at most 9 beats in its buffer, and a writer that overflowed saw all 12
  int peak_limit;

  function automatic void judge_peak(apb_request request);
    int peak;
    int low;
    int high;
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 2; l++) begin
        peak = int'(request.rdata[4*(2*c + l) +: 4]);
        low = (lane_beats[c][l] > 0) ? 1 : 0;
        high = (lane_beats[c][l] > peak_limit) ? peak_limit : lane_beats[c][l];
        if (request.slverr || peak < low || peak > high) begin
          fail($sformatf("PEAK 0x%08h pslverr %0d: channel %0d lane %0d reads %0d after %0d beats since reset",
                         request.rdata, request.slverr, c, l, peak, lane_beats[c][l]));
        end
      end
    end
  endfunction

  // a buffer fault stops the partition's returns, so the wander run polls STATUS and names the fault before the
  // reads that it strands time out
  bit buffer_fault_reported [4];

  function automatic void judge_buffers(apb_request request);
    if (request.slverr || (request.rdata & ~32'h0000_0fff) != STATUS_READY) begin
      fail($sformatf("STATUS 0x%08h pslverr %0d, expected 0x%08h with buffer flags", request.rdata, request.slverr,
                     STATUS_READY));
      return;
    end
    for (int c = 0; c < 4; c++) begin
      if ((request.rdata[2*c +: 2] != 2'b00 || request.rdata[8 + c] != 1'b0) && !buffer_fault_reported[c]) begin
        buffer_fault_reported[c] = 1'b1;
        fail($sformatf("channel %0d: stat_overflow %b stat_underflow %b in STATUS 0x%08h", c, request.rdata[2*c +: 2],
                       request.rdata[8 + c], request.rdata));
      end
    end
  endfunction

  function automatic void judge_read(apb_request request);
    logic [31:0] expected;
    int region;
    int field;
    string name;
    name = $sformatf("APB read of 0x%03h: 0x%08h pslverr %0d", request.address, request.rdata, request.slverr);
    if (!register_listed(request.address)) begin
      if (!request.slverr) begin
        fail($sformatf("%s, expected pslverr for an unlisted address", name));
      end
      return;
    end
    if (core_register(request.address)) begin
      if (request.waits > 12) begin
        fail($sformatf("%s after %0d wait states", name, request.waits));
      end
      if (request.slverr && request.rdata != 0) begin
        fail($sformatf("%s, expected zero data with pslverr", name));
      end
      case (request.check)
        CHECK_PEAK: judge_peak(request);
        CHECK_BUFFERS: judge_buffers(request);
        CHECK_STATUS_AFTER_RESET: begin
          if (!request.slverr && request.rdata != 32'd0 && request.rdata != STATUS_READY) begin
            fail($sformatf("%s in the first cycle after reset", name));
          end
        end
        CHECK_STATUS_OVERFLOW: begin
          if (request.slverr || (request.rdata & ~request.expected) != STATUS_READY
              || (request.rdata & request.expected & 32'h0000_00ff) == 0) begin
            fail($sformatf("%s after a fast read clock, expected an overflow within 0x%08h", name, request.expected));
          end
        end
        CHECK_STATUS_IN_RESET: begin
          if (!request.slverr && request.rdata != STATUS_READY) begin
            fail($sformatf("%s with a core reset during the read", name));
          end
        end
        default: begin
          if (request.slverr || request.rdata != request.expected) begin
            fail($sformatf("%s, expected 0x%08h", name, request.expected));
          end
        end
      endcase
      return;
    end
    if (request.slverr) begin
      fail($sformatf("%s, expected no pslverr", name));
      return;
    end
    if (request.address < 12'h004) begin
      expected = ID_VALUE;
    end else begin
      region = int'((request.address - 12'h100) >> 6);
      field = int'(request.address[5:2]);
      expected = region_register[region][field];
      if (field == 0 && request.rdata == pitch_clamped(expected)) begin
        expected = request.rdata;
      end
    end
    if (request.rdata != expected) begin
      fail($sformatf("%s, expected 0x%08h", name, expected));
    end
  endfunction

  task automatic run_apb_master();
    apb_request request;
    apb_busy = 1'b0;
    forever begin
      apb_step();
      while (apb_requests.size() > 0) begin
        request = apb_requests.pop_front();
        apb_busy = 1'b1;
        apb_access(request);
        if (!request.aborted) begin
          if (request.write) begin
            judge_write(request);
          end else begin
            judge_read(request);
          end
        end
        request.done = 1'b1;
        apb_busy = 1'b0;
      end
    end
  endtask

  // regions
  function automatic svu_ref_desc_t make_desc(logic [27:0] ptr_base, logic [27:0] idx_base, logic [27:0] val_base,
                                              logic [27:0] x_base, int unsigned num_rows, int unsigned num_cols,
                                              bit gather, int unsigned pitch_log2);
    svu_ref_desc_t desc;
    desc.enable = 1'b1;
    desc.gather = gather;
    desc.pitch_log2 = pitch_log2;
    desc.num_rows = num_rows;
    desc.num_cols = num_cols;
    desc.ptr_base = ptr_base;
    desc.idx_base = idx_base;
    desc.val_base = val_base;
    desc.x_base = x_base;
    return desc;
  endfunction

  function automatic void controllers_default();
    ready_percent = 100;
    latency_min = 60;
    latency_max = 100;
    reorder = 1'b1;
    tag_policy = TAGS_EAGER;
    gap_percent = 0;
    held_limit = 24;
  endfunction

  // the two lane offsets of a channel stay within a period of each other
  function automatic void clocks_default(int spread_percent, int common_step, int lane_step);
    longint first;
    longint second;
    common_step_ps = common_step;
    common_span_ps = period_ps + period_ps / 4;
    lane_step_ps = lane_step;
    lane_span_ps = 30;
    for (int c = 0; c < 4; c++) begin
      first = longint'(clock_rng[c].below(32'(period_ps)));
      second = first + longint'(clock_rng[c].below(32'(period_ps * spread_percent / 100)));
      if (clock_rng[c].chance(50)) begin
        lane_offset_ps[c][0] = first;
        lane_offset_ps[c][1] = second;
      end else begin
        lane_offset_ps[c][0] = second;
        lane_offset_ps[c][1] = first;
      end
      common_phase_ps[c] = longint'(clock_rng[c].below(32'(common_span_ps)));
      fast_slots[c] = 0;
      fast_shift_ps[c] = 0;
      common_direction[c] = clock_rng[c].chance(50) ? 1 : -1;
      for (int l = 0; l < 2; l++) begin
        lane_phase_ps[c][l] = 0;
        lane_direction[c][l] = clock_rng[c].chance(50) ? 1 : -1;
      end
    end
  endfunction

  task automatic run_apb_clock();
    wait_until(clock_origin_ps + 1300);
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
    end
  endtask

  // scan_clk runs at its period while test_mode holds the functional clocks at every root
  task automatic run_scan_clock();
    wait_until(clock_origin_ps + 2700);
    forever begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
  endtask

  task automatic run_apb_monitor();
    forever begin
      apb_step();
      if (apb_rst_n !== 1'b1) begin
        apb_reset_cycles++;
        if (apb_reset_cycles >= 2 && apb_pready !== 1'b0) begin
          fail("apb_pready not low in apb reset");
        end
      end else begin
        apb_reset_cycles = 0;
        if (apb_checks_armed && $isunknown(apb_pready)) begin
          fail("apb_pready unknown after reset");
        end
      end
    end
  endtask

  task automatic run_watchdog();
    wait_until(watchdog_us * 1000000);
    if (!finished) begin
      fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
      finished = 1'b1;
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
  endtask

  // random inputs until the first reset
  task automatic randomize_inputs();
    core_rst_n = step_rng.chance(50);
    apb_rst_n = step_rng.chance(50);
    axi_arvalid = step_rng.chance(50);
    axi_arid = 6'(step_rng.next32());
    axi_araddr = {8'(step_rng.next32()), step_rng.next32()};
    axi_arlen = 8'(step_rng.next32());
    axi_arsize = 3'(step_rng.next32());
    axi_arburst = 2'(step_rng.next32());
    axi_rready = step_rng.chance(50);
    apb_psel = step_rng.chance(50);
    apb_penable = step_rng.chance(50);
    apb_pwrite = step_rng.chance(50);
    apb_paddr = 12'(step_rng.next32());
    apb_pwdata = step_rng.next32();
    for (int c = 0; c < 4; c++) begin
      ctl_req_ready[c] = step_rng.chance(50);
      ctl_tag_valid[c] = step_rng.chance(50);
      ctl_tag[c] = 7'(step_rng.next32());
      for (int l = 0; l < 2; l++) begin
        phy_valid[c][l] = step_rng.chance(50);
        phy_dq[c][l] = {step_rng.next32(), step_rng.next32()};
        phy_ecc[c][l] = 8'(step_rng.next32());
      end
    end
  endtask

  // test sequences, in a class so that each task is compiled once
  class tb_sequences;

    function automatic apb_request apb_queue(bit write, logic [11:0] address, logic [31:0] data, apb_check_e check,
                                             logic [31:0] expected = '0);
      apb_request request;
      request = new();
      request.write = write;
      request.address = address;
      request.data = data;
      request.check = check;
      request.expected = expected;
      apb_requests.push_back(request);
      return request;
    endfunction

    function automatic void apb_write(logic [11:0] address, logic [31:0] data);
      void'(apb_queue(1'b1, address, data, CHECK_MODEL));
    endfunction

    function automatic void apb_read(logic [11:0] address);
      void'(apb_queue(1'b0, address, step_rng.next32(), CHECK_MODEL));
    endfunction

    function automatic void apb_expect(logic [11:0] address, logic [31:0] expected);
      void'(apb_queue(1'b0, address, step_rng.next32(), CHECK_VALUE, expected));
    endfunction

    task automatic apb_wait();
      while (apb_requests.size() > 0 || apb_busy) begin
        @(posedge apb_clk);
      end
    endtask

    function automatic logic [31:0] saturated(longint count);
      return (count > 65535) ? 32'd65535 : 32'(count);
    endfunction

    function automatic void queue_core_registers();
      apb_expect(12'h004, status_expected);
      void'(apb_queue(1'b0, 12'h008, '0, CHECK_PEAK));
      for (int c = 0; c < 4; c++) begin
        apb_expect(12'h010 + 12'(4 * c), saturated(corr_expected[c]));
        apb_expect(12'h020 + 12'(4 * c), saturated(uncorr_expected[c]));
        if (untagged_expected[c] >= 0) begin
        apb_expect(12'h030 + 12'(4 * c), saturated(untagged_expected[c]));
      end
        apb_expect(12'h040 + 12'(4 * c), saturated(taglost_expected[c]));
      end
    endfunction

    task automatic check_core_registers();
      queue_core_registers();
      apb_wait();
    endtask

    function automatic void queue_descriptor_registers();
      apb_read(12'h000);
      for (int n = 0; n < 4; n++) begin
        for (int f = 0; f < 7; f++) begin
          apb_read(12'h100 + 12'(64 * n + 4 * f));
        end
      end
    endfunction

    function automatic logic [11:0] region_address(int n, int field);
      return 12'h100 + 12'(64 * n + 4 * field);
    endfunction

    function automatic void write_descriptor(int n, svu_ref_desc_t desc);
      apb_write(region_address(n, 1), desc.num_rows);
      apb_write(region_address(n, 2), desc.num_cols);
      apb_write(region_address(n, 3), 32'(desc.ptr_base));
      apb_write(region_address(n, 4), 32'(desc.idx_base));
      apb_write(region_address(n, 5), 32'(desc.val_base));
      apb_write(region_address(n, 6), 32'(desc.x_base));
    endfunction

    function automatic logic [31:0] control_of(svu_ref_desc_t desc);
      return {20'd0, 4'(desc.pitch_log2), 6'd0, desc.gather, 1'b1};
    endfunction

    // the enable crosses to core_clk through synchronizers, so reads of the region wait 32 core cycles
    task automatic disable_region(int n);
      apb_write(region_address(n, 0), region_register[n][0] & ~32'd1);
      apb_wait();
      cycles(32);
      region_copy[n].enable = 1'b0;
    endtask

    task automatic enable_region(int n, svu_ref_desc_t desc);
      apb_write(region_address(n, 0), control_of(desc));
      apb_wait();
      cycles(32);
      region_copy[n] = desc;
      region_copy[n].enable = 1'b1;
    endtask

    task automatic program_region(int n, svu_ref_desc_t desc);
      if (region_busy(n)) begin
        fail($sformatf("bench: region %0d reprogrammed with reads of it queued", n));
      end
      apb_write(region_address(n, 0), 32'd0);
      write_descriptor(n, desc);
      apb_write(region_address(n, 0), control_of(desc));
      apb_wait();
      cycles(32);
      region_copy[n] = desc;
      region_copy[n].enable = 1'b1;
    endtask

    task automatic core_reset(int length);
      core_reset_request = 1'b1;
      cycles(length);
      core_reset_request = 1'b0;
      cycles(1);
    endtask

    // core_rst_n rises on the last data instant of a core period instead of a quarter period after the edge
    task automatic core_reset_late(int length);
      core_reset_request = 1'b1;
      cycles(length);
      wait_until(data_instant(now_ps() + period_ps * 3 / 4));
      core_reset_request = 1'b0;
      release_core();
    endtask

    function automatic void add_slverr_option(tb_read read);
      svu_ref_burst option;
      option = new();
      option.id = read.id;
      option.address = read.address;
      option.length = int'(read.length) + 1;
      for (int i = 0; i < option.length; i++) begin
        option.add_beat('0, RESP_SLVERR);
      end
      read.options.push_back(option);
      read.alive.push_back(1'b1);
    endfunction

    // a burst that the core has not started when apb_rst_n falls may still see its region disabled
    function automatic void apb_reset_fall();
      foreach (ar_queue[i]) begin
        add_slverr_option(ar_queue[i]);
      end
      if (ar_current != null) begin
        add_slverr_option(ar_current);
      end
      foreach (read_queue[i]) begin
        add_slverr_option(read_queue[i]);
      end
      for (int n = 0; n < 4; n++) begin
        for (int f = 0; f < 7; f++) begin
          region_register[n][f] = '0;
        end
      end
    endfunction

    task automatic apb_reset(int length);
      @(posedge apb_clk);
      #4.0;
      apb_rst_n = 1'b0;
      apb_reset_fall();
      cycles(4);
      for (int n = 0; n < 4; n++) begin
        region_copy[n].enable = 1'b0;
      end
      @(posedge apb_clk);
      repeat (length - 1) @(posedge apb_clk);
      #4.0;
      apb_rst_n = 1'b1;
      apb_checks_armed = 1'b1;
    endtask

    // matrices
    typedef struct {
      logic [27:0] ptr_base;
      logic [27:0] idx_base;
      logic [27:0] val_base;
      logic [27:0] x_base;
      int unsigned num_rows;
      int unsigned num_cols;
      int unsigned first_element;
    } matrix_t;

    int unsigned row_lengths [$];
    int unsigned row_columns [$];

    function automatic matrix_t make_matrix(logic [27:0] ptr_base, logic [27:0] idx_base, logic [27:0] val_base,
                                            logic [27:0] x_base, int unsigned num_rows, int unsigned num_cols,
                                            int unsigned first_element);
      matrix_t m;
      m.ptr_base = ptr_base;
      m.idx_base = idx_base;
      m.val_base = val_base;
      m.x_base = x_base;
      m.num_rows = num_rows;
      m.num_cols = num_cols;
      m.first_element = first_element;
      return m;
    endfunction

    function automatic void clear_rows();
      row_lengths.delete();
      row_columns.delete();
    endfunction

    // sorted distinct columns drawn from those with (column mod 16) in the mask
    function automatic void random_row(int unsigned count, int unsigned num_cols, logic [15:0] mask = 16'hffff);
      int unsigned pool;
      int unsigned needed;
      pool = 0;
      for (int unsigned j = 0; j < num_cols; j++) begin
        pool += mask[j % 16];
      end
      if (count > pool) begin
        count = pool;
      end
      needed = count;
      for (int unsigned j = 0; j < num_cols && needed > 0; j++) begin
        if (mask[j % 16]) begin
          if (rng.below(pool) < needed) begin
            row_columns.push_back(j);
            needed--;
          end
          pool--;
        end
      end
      row_lengths.push_back(count);
    endfunction

    // columns whose vector lines all lie in one channel
    function automatic void channel_row(int unsigned count, int unsigned num_cols, logic [27:0] x_base, int channel);
      int unsigned pool [$];
      for (int unsigned j = 0; j < num_cols; j++) begin
        if (line_channel(x_base + 28'(j / 16)) == 2'(channel)) begin
          pool.push_back(j);
        end
      end
      for (int unsigned i = 0; i < count; i++) begin
        row_columns.push_back(pool[rng.below(pool.size())]);
      end
      row_lengths.push_back(count);
    endfunction

    // gather columns for a vector whose x beat 0 is poisoned in every line. A poisoned row gathers from beat 0 in
    // lanes 0 to 3 of every even beat, which lie in bank pair 0, and in one lane of every odd beat within the given
    // pair (2 or 3), so every beat is SLVERR and each odd beat depends on the poison bit of one pair alone. A clean
    // row never gathers from beat 0
    function automatic void poison_row(int unsigned count, int unsigned num_cols, bit poisoned, int unsigned pair);
      int unsigned first;
      int unsigned marked;
      bit hit;
      marked = 0;
      for (int unsigned i = 0; i < count; i++) begin
        if (i % 16 == 8) begin
          first = i + 4 * (pair - 2);
          if (first >= count) begin
            first = i;
          end
          marked = first + rng.below((count - first < 4) ? count - first : 4);
        end
        hit = poisoned && (i % 16 < 4 || i == marked);
        row_columns.push_back(16 * rng.below(num_cols / 16) + (hit ? rng.below(4) : 4 + rng.below(12)));
      end
      row_lengths.push_back(count);
    endfunction

    function automatic void run_row(int unsigned count, int unsigned first_column);
      for (int unsigned j = 0; j < count; j++) begin
        row_columns.push_back(first_column + j);
      end
      row_lengths.push_back(count);
    endfunction

    function automatic void listed_row(int unsigned columns [$]);
      foreach (columns[i]) begin
        row_columns.push_back(columns[i]);
      end
      row_lengths.push_back(columns.size());
    endfunction

    function automatic int unsigned write_matrix(matrix_t m);
      int unsigned k;
      int unsigned position;
      k = m.first_element;
      position = 0;
      for (int unsigned r = 0; r < m.num_rows; r++) begin
        memory.write_element(m.ptr_base, r, k);
        if (r < row_lengths.size()) begin
          for (int unsigned j = 0; j < row_lengths[r]; j++) begin
            memory.write_element(m.idx_base, k, row_columns[position]);
            memory.write_element(m.val_base, k, rng.next32());
            position++;
            k++;
          end
        end
      end
      memory.write_element(m.ptr_base, m.num_rows, k);
      return k;
    endfunction

    function automatic void write_vector(logic [27:0] x_base, int unsigned count);
      for (int unsigned j = 0; j < count; j++) begin
        memory.write_element(x_base, j, rng.next32());
      end
    endfunction

    function automatic void random_rows(int unsigned rows, int unsigned low, int unsigned high, int unsigned num_cols);
      for (int unsigned r = 0; r < rows; r++) begin
        random_row(rng.range(low, high), num_cols);
      end
    endfunction

    // traffic
    function automatic tb_read make_read(int region, logic [37:0] offset, int unsigned arlen, logic [2:0] size = 3'd5,
                                         logic [1:0] burst = BURST_INCR);
      tb_read read;
      svu_ref_burst option;
      read = new();
      read.id = 6'(rng.next32());
      read.address = {2'(region), offset};
      read.length = 8'(arlen);
      read.size = size;
      read.burst = burst;
      option = model.expect_burst(region_copy[region], read.id, read.address, read.length, size, burst);
      if (option.model_error) begin
        fail($sformatf("bench: %s: %s", describe_read(read), option.note));
      end
      read.options.push_back(option);
      read.alive.push_back(1'b1);
      return read;
    endfunction

    function automatic void issue(tb_read read);
      add_lines(read);
      ar_queue.push_back(read);
    endfunction

    function automatic logic [37:0] row_offset(int region, longint unsigned row, int unsigned beat);
      int unsigned pitch;
      pitch = effective_pitch(region_copy[region]);
      return 38'((row << pitch) + 32 * beat);
    endfunction

    function automatic void send_row(int region, longint unsigned row, int unsigned first_beat, int unsigned arlen);
      issue(make_read(region, row_offset(region, row, first_beat), arlen));
    endfunction

    function automatic bit traffic_idle();
      if (ar_queue.size() > 0 || ar_current != null || read_queue.size() > 0) begin
        return 1'b0;
      end
      for (int c = 0; c < 4; c++) begin
        if (!controller_idle(c) || req_valid_seen[c]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // one beat without a tag on every channel
  task automatic untagged_beats();
    for (int c = 0; c < 4; c++) begin
      spurious_request[c] = 1'b1;
    end
    cycles(60);
    for (int c = 0; c < 4; c++) begin
      if (spurious_request[c]) begin
        fail($sformatf("bench: the beat without a tag was not sent on channel %0d", c));
      end
    end
  endtask

  task automatic wait_idle(int limit = 400000);
      int waited;
      waited = 0;
      while (!traffic_idle()) begin
        cycles(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("reads not finished after %0d cycles: %0d queued, %0d outstanding", limit, ar_queue.size(),
                         read_queue.size()));
          break;
        end
      end
      cycles(8);
    endtask

    // fills are done when no controller has had work for a while
    task automatic wait_fills(int quiet);
      int calm;
      calm = 0;
      while (calm < quiet) begin
        cycles(1);
        calm++;
        for (int c = 0; c < 4; c++) begin
          if (!controller_idle(c) || req_valid_seen[c]) begin
            calm = 0;
          end
        end
      end
    endtask

    task automatic measure_begin();
      measuring = 1'b1;
      measure_start = -1;
      measure_end = -1;
      measure_beats = 0;
    endtask

    task automatic measure_figure(string name);
      real value;
      wait_idle();
      measuring = 1'b0;
      if (measure_beats == 0 || measure_start < 0) begin
        fail($sformatf("figure %s: no beats measured", name));
        return;
      end
      value = real'(measure_end - measure_start) / real'(measure_beats);
      $display("FIGURE %s %0.3f", name, value);
    endtask

    // start and end of a run
    task automatic bring_up();
      cycles(4);
      bench_started = 1'b1;
      core_reset_request = 1'b1;
      @(posedge apb_clk);
      #4.0;
      apb_rst_n = 1'b0;
      apb_idle();
      for (int n = 0; n < 4; n++) begin
        for (int f = 0; f < 7; f++) begin
          region_register[n][f] = '0;
        end
        region_copy[n].enable = 1'b0;
      end
      cycles(128);
      phy_junk = 1'b0;
      cycles(120);
      @(posedge apb_clk);
      #4.0;
      apb_rst_n = 1'b1;
      apb_checks_armed = 1'b1;
      cycles(1);
      core_reset_request = 1'b0;
      cycles(40);
      apb_read(12'h000);
      check_core_registers();
    endtask

    task automatic finish_run();
      wait_idle();

      // the registers are read while the last lines retire, and a late request for one of them still fails
      queue_core_registers();
      queue_descriptor_registers();
      cycles(RETIRE_DELAY + 10);
      apb_wait();
      if (!finished) begin
        finished = 1'b1;
        if (fail_count == 0) begin
          $display("%s: %0d reads, %0d beats, %0d lines served", test_name, reads_completed,
                   beats_received, lines_served);
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
        end
        $finish;
      end
    endtask

    // sustained workload
    task automatic test_workload();
      matrix_t m;
      progress("workload: 256 rows of 16 to 64 nonzeros on 1024 columns");
      m = make_matrix(28'h001_0000, 28'h002_0000, 28'h003_0000, 28'h004_0000, 256, 1024, 0);
      clear_rows();
      random_rows(256, 16, 64, 1024);
      void'(write_matrix(m));
      write_vector(m.x_base, 1024);
      program_region(0, make_desc(m.ptr_base, m.idx_base, m.val_base, m.x_base, 256, 1024, 1'b0, 12));
      program_region(1, make_desc(m.ptr_base, m.idx_base, m.val_base, m.x_base, 256, 1024, 1'b1, 8));

      measure_begin();
      for (int r = 0; r < 32; r++) begin
        send_row(0, r, 0, 127);
      end
      measure_figure("dense_cycles_per_beat");
      progress("workload: dense done");

      measure_begin();
      for (int r = 0; r < 256; r++) begin
        send_row(1, r, 0, 7);
      end
      measure_figure("gather_cycles_per_beat");
      progress("workload: gather done");
    endtask


    function automatic int unsigned next_element(matrix_t m);
      int unsigned k;
      k = m.first_element;
      foreach (row_lengths[i]) begin
        k += row_lengths[i];
      end
      return k;
    endfunction

    // a row of nonzeros that brings the next row to element (16j + phase)
    function automatic void pad_row(matrix_t m, int unsigned phase, int unsigned num_cols);
      int unsigned count;
      count = (phase + 16 - next_element(m) % 16) % 16;
      random_row(count, num_cols);
    endfunction

    function automatic svu_ref_desc_t desc_of(matrix_t m, bit gather, int unsigned pitch_log2);
      return make_desc(m.ptr_base, m.idx_base, m.val_base, m.x_base, m.num_rows, m.num_cols, gather, pitch_log2);
    endfunction

    function automatic matrix_t random_matrix(logic [27:0] base, int unsigned rows, int unsigned low, int unsigned high,
                                              int unsigned num_cols);
      matrix_t m;
      m = make_matrix(base, base + 28'h0_1000, base + 28'h0_2000, base + 28'h0_3000, rows, num_cols, rng.below(16));
      clear_rows();
      random_rows(rows, low, high, num_cols);
      void'(write_matrix(m));
      write_vector(m.x_base, num_cols);
      return m;
    endfunction

    // throughput at fixed row lengths
    task automatic test_rates();
      matrix_t m;
      int unsigned rows;
      int unsigned lengths [4] = '{16, 40, 64, 0};
      string names [4] = '{"gather16_cycles_per_beat", "gather40_cycles_per_beat", "gather64_cycles_per_beat",
                           "gathermix_cycles_per_beat"};
      if (!$value$plusargs("rows=%d", rows)) begin
        rows = 64;
      end
      latency_min = 100;
      latency_max = 100;
      for (int i = 0; i < 4; i++) begin
        progress($sformatf("rates: %s", names[i]));
        m = make_matrix(28'h010_0000 + 28'(i) * 28'h1_0000, 28'h011_0000 + 28'(i) * 28'h1_0000,
                        28'h012_0000 + 28'(i) * 28'h1_0000, 28'h013_0000 + 28'(i) * 28'h1_0000, rows, 1024, 0);
        clear_rows();
        if (lengths[i] == 0) begin
          random_rows(rows, 16, 64, 1024);
        end else begin
          random_rows(rows, lengths[i], lengths[i], 1024);
        end
        void'(write_matrix(m));
        write_vector(m.x_base, 1024);
        program_region(1, desc_of(m, 1'b1, 8));
        measure_begin();
        for (int r = 0; r < rows; r++) begin
          send_row(1, r, 0, 7);
        end
        measure_figure(names[i]);
      end
      progress("rates: dense on 128-column rows");
      m = random_matrix(28'h020_0000, rows, 16, 64, 128);
      program_region(0, desc_of(m, 1'b0, 9));
      measure_begin();
      for (int r = 0; r < rows; r++) begin
        send_row(0, r, 0, 15);
      end
      measure_figure("dense128_cycles_per_beat");
    endtask

    // one burst from filled line buffers must stream without a gap
    task automatic filled_case(int region, longint unsigned row, int unsigned first_beat, int unsigned arlen);
      rready_hold = 1'b1;
      send_row(region, row, first_beat, arlen);
      while (ar_queue.size() > 0 || ar_current != null) begin
        cycles(1);
      end
      wait_fills(300);
      if (axi_rvalid !== 1'b1) begin
        fail($sformatf("no R beat ready after the fills of region %0d row %0d", region, row));
      end
      require_back_to_back = 1'b1;
      rready_hold = 1'b0;
      wait_idle();
      require_back_to_back = 1'b0;
    endtask

    task automatic test_filled();
      matrix_t m;
      progress("filled: rows from filled line buffers");
      m = make_matrix(28'h030_0000, 28'h031_0000, 28'h032_0000, 28'h033_0000, 16, 1024, 1);
      clear_rows();
      run_row(8, 0);
      pad_row(m, 12, 1024);
      run_row(128, 0);
      pad_row(m, 0, 1024);
      run_row(64, 0);
      pad_row(m, 0, 1024);
      run_row(128, 0);
      random_row(64, 1024, 16'h000c);
      random_row(64, 1024);
      random_row(40, 1024);
      random_row(32, 1024, 16'h000c);
      random_row(128, 1024);
      pad_row(m, 12, 1024);
      random_row(64, 1024);
      void'(write_matrix(m));
      write_vector(m.x_base, 1024);
      program_region(0, desc_of(m, 1'b0, 12));
      program_region(1, desc_of(m, 1'b1, 8));

      // dense: columns 0 to 7 from element 1, fully dense runs at phase 12 and 0, aligned and random rows
      filled_case(0, 0, 0, 7);
      filled_case(0, 2, 0, 15);
      filled_case(0, 4, 0, 7);
      filled_case(0, 6, 0, 15);
      filled_case(0, 6, 4, 11);
      filled_case(0, 11, 0, 31);
      filled_case(0, 13, 0, 15);

      // gather: bank 1 columns, random columns, dense runs
      filled_case(1, 7, 0, 7);
      filled_case(1, 10, 0, 7);
      filled_case(1, 8, 0, 7);
      filled_case(1, 9, 0, 7);
      filled_case(1, 11, 0, 7);
      filled_case(1, 13, 0, 7);
      filled_case(1, 2, 0, 7);
      filled_case(1, 6, 0, 7);
      for (int i = 0; i < 3; i++) begin
        filled_case(1, rng.range(7, 11), 0, 7);
      end
    endtask

    // distinct bytes in every line of the value and vector arrays
    function automatic void distinct_bytes(logic [27:0] base, int unsigned lines);
      logic [511:0] value;
      for (int unsigned i = 0; i < lines; i++) begin
        for (int b = 0; b < 64; b++) begin
          value[8*b +: 8] = 8'(b + 64 * (i % 4));
        end
        memory.write_line(base + 28'(i), value);
      end
    endfunction

    task automatic test_directed();
      matrix_t m;
      svu_ref_desc_t desc;
      int unsigned columns [$];

      progress("directed: CTRL read back after writes to the other registers of its region");
      for (int n = 0; n < 4; n++) begin
        for (int mode = 0; mode < 2; mode++) begin
          apb_write(region_address(n, 0), (32'(rng.below(16)) << 8) | (32'(mode) << 1));
          for (int f = 1; f < 7; f++) begin
            apb_write(region_address(n, f), (rng.next32() & ~32'd3) | (32'(1 - mode) << 1) | 32'(rng.below(2)));
            apb_read(region_address(n, 0));
          end
        end
      end
      apb_wait();

      progress("directed: byte order");
      m = random_matrix(28'h040_0000, 16, 16, 64, 256);
      distinct_bytes(m.val_base, 128);
      distinct_bytes(m.x_base, 16);
      program_region(0, desc_of(m, 1'b0, 10));
      program_region(1, desc_of(m, 1'b1, 8));
      for (int r = 0; r < 16; r++) begin
        send_row(0, r, 0, 31);
        send_row(1, r, 0, 7);
      end
      wait_idle();

      progress("directed: interleave across L[9:8]");
      m = make_matrix(28'h050_0100, 28'h050_0201, 28'h050_0302, 28'h051_0000, 32, 16384, 0);
      clear_rows();
      random_rows(32, 24, 64, 16384);
      void'(write_matrix(m));
      write_vector(m.x_base, 16384);
      program_region(1, desc_of(m, 1'b1, 8));
      program_region(0, desc_of(m, 1'b0, 11));
      for (int r = 0; r < 32; r++) begin
        send_row(1, r, 0, 7);
      end
      for (int r = 0; r < 8; r++) begin
        send_row(0, r, rng.below(8) * 8, 7);
      end
      wait_idle();

      progress("directed: column order, row ends, rows past num_rows, pitch crossing");
      m = make_matrix(28'h060_0000, 28'h061_0000, 28'h062_0000, 28'h063_0000, 9, 60, 3);
      clear_rows();
      columns = '{9, 3};
      listed_row(columns);
      columns = '{3, 3};
      listed_row(columns);
      columns = '{5, 6, 40};
      listed_row(columns);
      columns = '{1, 20, 59, 60, 63};
      listed_row(columns);
      columns = '{};
      listed_row(columns);
      run_row(64, 0);
      random_row(10, 64);
      columns = '{0, 8, 7, 16, 15, 63, 62};
      listed_row(columns);
      columns = '{30, 31, 17, 2, 9, 9, 50, 51, 52, 53, 54, 55, 56, 57, 58};
      listed_row(columns);
      void'(write_matrix(m));
      write_vector(m.x_base, 64);
      program_region(0, desc_of(m, 1'b0, 8));
      program_region(1, desc_of(m, 1'b1, 8));
      for (int n = 0; n < 2; n++) begin
        for (int r = 0; r < 12; r++) begin
          send_row(n, r, 0, 7);
        end
        send_row(n, 0, 0, 15);
        send_row(n, 2, 3, 9);
        send_row(n, 7, 5, 10);
        send_row(n, 8, 6, 3);
        send_row(n, 1, 0, 255);
      end
      wait_idle();

      // element k sits in position k mod 8 of an index word row, and the rows below start on position 0
      progress("directed: columns 512 apart and repeated columns within one index word row");
      m = make_matrix(28'h064_0000, 28'h065_0000, 28'h066_0000, 28'h067_0000, 8, 2048, 0);
      clear_rows();
      for (int i = 0; i < 2; i++) begin
        int unsigned low;
        int unsigned high;
        low = rng.below(400);
        high = low + 1 + rng.below(100);
        columns = '{low, high, low + 512, high + 512, low + 1024, high + 1024, low + 1536, high + 1536};
        listed_row(columns);
      end
      for (int i = 0; i < 2; i++) begin
        int unsigned repeated;
        repeated = 512 + 1024 * i + rng.below(500);
        columns = '{rng.below(64), 64 + rng.below(64), 128 + rng.below(64), 192 + rng.below(64), repeated,
                    256 + rng.below(256), repeated, repeated + 1 + rng.below(8)};
        listed_row(columns);
      end
      for (int r = 4; r < 8; r++) begin
        random_row(8, 2048);
      end
      void'(write_matrix(m));
      write_vector(m.x_base, 2048);
      program_region(0, desc_of(m, 1'b0, 13));
      program_region(1, desc_of(m, 1'b1, 8));
      for (int r = 0; r < 8; r++) begin
        send_row(0, r, 0, 255);
        send_row(1, r, 0, 0);
      end
      send_row(0, 0, 100, 127);
      wait_idle();

      // the largest column of each row lies at or above num_cols and places nothing, yet it moves the
      // beat being formed past the later columns of its index word row, which are then dropped
      progress("directed: a column past num_cols ahead of lower ones in its index word row");
      m = make_matrix(28'h068_0000, 28'h069_0000, 28'h06a_0000, 28'h06b_0000, 7, 400, 0);
      clear_rows();
      for (int highest = 0; highest < 7; highest++) begin
        columns.delete();
        for (int position = 0; position < 8; position++) begin
          if (position < highest) begin
            columns.push_back(rng.below(48));
          end else if (position == highest) begin
            columns.push_back(400 + rng.below(112));
          end else begin
            columns.push_back(48 * position + rng.below(48));
          end
        end
        listed_row(columns);
      end
      void'(write_matrix(m));
      program_region(0, desc_of(m, 1'b0, 11));
      for (int r = 0; r < 7; r++) begin
        send_row(0, r, 0, 63);
      end
      wait_idle();

      progress("directed: empty and reversed row pointers");
      m = make_matrix(28'h070_0000, 28'h071_0000, 28'h072_0000, 28'h073_0000, 4, 256, 0);
      clear_rows();
      random_row(40, 256);
      void'(write_matrix(m));
      write_vector(m.x_base, 256);
      memory.write_element(m.ptr_base, 0, 30);
      memory.write_element(m.ptr_base, 1, 4);
      memory.write_element(m.ptr_base, 2, 4);
      memory.write_element(m.ptr_base, 3, 40);
      memory.write_element(m.ptr_base, 4, 40);
      program_region(2, desc_of(m, 1'b0, 10));
      program_region(3, desc_of(m, 1'b1, 8));
      for (int r = 0; r < 5; r++) begin
        send_row(2, r, 0, 31);
        send_row(3, r, 0, 7);
      end
      wait_idle();

      progress("directed: element addresses wrap at 2^28 lines");
      m = make_matrix(28'hfff_ff00, 28'hfff_ffe0, 28'hfff_ff40, 28'h000_0100, 48, 512, 5);
      clear_rows();
      random_rows(48, 8, 40, 512);
      void'(write_matrix(m));
      write_vector(m.x_base, 512);
      program_region(2, desc_of(m, 1'b0, 11));
      program_region(3, desc_of(m, 1'b1, 8));
      for (int r = 0; r < 48; r += 3) begin
        send_row(2, r, 0, 15);
        send_row(3, r, 0, 7);
      end
      wait_idle();
      m = make_matrix(28'hfff_ffff, 28'h000_0200, 28'h000_0300, 28'h000_0400, 40, 512, 0);
      clear_rows();
      random_rows(40, 8, 40, 512);
      void'(write_matrix(m));
      write_vector(m.x_base, 512);
      program_region(2, desc_of(m, 1'b0, 11));
      program_region(3, desc_of(m, 1'b1, 8));
      for (int r = 0; r < 40; r += 3) begin
        send_row(2, r, 0, 15);
        send_row(3, r + 1, 0, 7);
      end
      wait_idle();

      progress("directed: pitch_log2 limits");
      m = random_matrix(28'h080_0000, 64, 0, 24, 96);
      program_region(2, desc_of(m, 1'b0, 3));
      program_region(3, desc_of(m, 1'b1, 15));
      for (int i = 0; i < 8; i++) begin
        send_row(2, rng.below(70), rng.below(2), rng.range(0, 9));
        send_row(3, rng.below(70), rng.below(16), rng.range(0, 20));
      end
      wait_idle();
      program_region(2, desc_of(m, 1'b0, 0));
      program_region(3, desc_of(m, 1'b1, 7));
      for (int i = 0; i < 8; i++) begin
        send_row(2, rng.below(70), rng.below(2), rng.range(0, 9));
        send_row(3, rng.below(70), rng.below(4), rng.range(0, 9));
      end
      wait_idle();

      progress("directed: writes to the descriptor registers of enabled regions");
      for (int n = 0; n < 4; n++) begin
        for (int f = 1; f < 7; f++) begin
          apb_write(region_address(n, f), rng.next32());
          apb_read(region_address(n, f));
        end
      end
      apb_wait();

      progress("directed: WRAP, FIXED and narrow bursts, disabled region");
      for (int i = 0; i < 24; i++) begin
        logic [2:0] size;
        logic [1:0] burst;
        size = 3'd5;
        burst = BURST_INCR;
        case (i % 3)
          0: burst = (i % 2 == 0) ? 2'd2 : 2'd0;
          1: size = 3'(rng.range(0, 4));
          default: begin
            size = 3'(rng.range(6, 7));
            burst = 2'(rng.range(0, 3));
          end
        endcase
        issue(make_read(int'(rng.below(4)), 38'(rng.next32()) & 38'h0_0000_ffe0, rng.below(16), size, burst));
      end
      disable_region(3);
      for (int i = 0; i < 4; i++) begin
        issue(make_read(3, 38'(rng.next32()), rng.below(32)));
      end
      wait_idle();

      progress("directed: registers");
      for (int f = 1; f < 7; f++) begin
        apb_write(region_address(3, f), rng.next32());
        apb_read(region_address(3, f));
      end
      apb_write(region_address(3, 0), rng.next32() & ~32'd1);
      apb_read(region_address(3, 0));
      for (int i = 0; i < 12; i++) begin
        logic [11:0] address;
        case (i % 4)
          0: address = 12'h00c;
          1: address = 12'h050 + 12'(4 * rng.below(44));
          2: address = 12'h100 + 12'(64 * rng.below(4)) + 12'(4 * rng.range(7, 15));
          default: address = 12'h200 + 12'(4 * rng.below(512));
        endcase
        apb_write(address, rng.next32());
        apb_read(address);
      end
      apb_read(12'h001);
      apb_read(12'h103);
      apb_write(region_address(0, 1), 32'h0000_0001);
      apb_write(region_address(0, 3), 32'h0123_4567);
      apb_write(region_address(0, 0), 32'h0000_0903);
      apb_read(region_address(0, 0));
      apb_read(region_address(0, 1));
      apb_wait();
      cycles(40);
      for (int r = 0; r < 8; r++) begin
        send_row(0, r, 0, 7);
      end
      wait_idle();
      disable_region(0);
      apb_read(region_address(0, 0));
      for (int r = 0; r < 2; r++) begin
        send_row(0, r, 0, 3);
      end
      wait_idle();
      queue_descriptor_registers();
      apb_wait();
    endtask


    function automatic void traffic_mix(int count, int unsigned rows, int dense_region, int unsigned dense_beats,
                                        int gather_region, int unsigned gather_beats = 8);
      for (int i = 0; i < count; i++) begin
        if (rng.chance(30)) begin
          send_row(dense_region, rng.below(rows), 0, dense_beats - 1);
        end else begin
          send_row(gather_region, rng.below(rows), 0, gather_beats - 1);
        end
      end
    endfunction

    // a new row partition of the same elements
    function automatic void alternate_pointers(matrix_t m, logic [27:0] base);
      logic [31:0] first;
      logic [31:0] last;
      longint span;
      first = memory.read_element(m.ptr_base, 0);
      last = memory.read_element(m.ptr_base, m.num_rows);
      span = longint'(last) - longint'(first);
      for (int unsigned r = 0; r <= m.num_rows; r++) begin
        memory.write_element(base, r, first + 32'(span * r / m.num_rows));
      end
    endfunction

    // a poisoned beat holding element k of an array whose elements the burst reads
    function automatic void poison_element(logic [27:0] base, logic [31:0] k);
      logic [27:0] line;
      line = memory.element_line(base, k);
      memory.poison[line] = memory.poison_of(line) | (4'd1 << k[3:2]);
    endfunction

    // Dense rows whose beats take nonzeros from two word rows of eight. Row 0 carries the last nonzero of each word
    // row into the next beat, row 1 merges every second word row into the beat that the one before opened, and row
    // 2 places three nonzeros a beat. The listed value beats of each row, four nonzeros each, are poisoned.
    function automatic matrix_t straddle_matrix(logic [27:0] base);
      matrix_t m;
      int unsigned columns [$];
      int unsigned poisoned [3][$] = '{'{1, 9, 15}, '{3, 8}, '{2, 5, 11}};
      logic [31:0] start;
      m = make_matrix(base, base + 28'h0_1000, base + 28'h0_2000, base + 28'h0_3000, 3, 512, 0);
      clear_rows();
      for (int unsigned k = 0; k < 64; k++) begin
        columns.push_back(k + 1);
      end
      listed_row(columns);
      columns.delete();
      for (int unsigned k = 0; k < 64; k++) begin
        columns.push_back(8 + k / 2);
      end
      listed_row(columns);
      columns.delete();
      for (int unsigned k = 0; k < 48; k++) begin
        columns.push_back(8 * (k / 3) + k % 3);
      end
      listed_row(columns);
      void'(write_matrix(m));
      foreach (poisoned[r]) begin
        start = memory.read_element(m.ptr_base, r);
        foreach (poisoned[r][i]) begin
          poison_element(m.val_base, start + 32'(4 * poisoned[r][i]));
        end
      end
      return m;
    endfunction

    // The three rows back to back from beat 0, with R held for the first hold cycles and then ready in ready_percent
    // of the cycles, so that the beat former stalls with a beat open. The responses are also held against those
    // worked out by hand from the dense procedure.
    task automatic straddle_reads(string name, int hold, int ready_percent);
      string expected [3] = '{"SSOOSSOSSO", "OSOSOO", "OOSSOOSSOOOOOOSS"};
      tb_read reads [3];
      fail_label = $sformatf("ecc: dense poison, %s: ", name);
      rready_hold = (hold > 0);
      rready_percent = ready_percent;
      foreach (reads[r]) begin
        reads[r] = make_read(2, row_offset(2, r, 0), expected[r].len() - 1);
        issue(reads[r]);
      end
      cycles(hold);
      rready_hold = 1'b0;
      wait_idle();
      rready_percent = 100;
      foreach (reads[r]) begin
        progress($sformatf("ecc: dense poison, %s: row %0d: responses %s (S SLVERR, O OKAY)", name, r,
                           response_text(reads[r])));
        if (response_text(reads[r]) != expected[r]) begin
          fail($sformatf("row %0d: responses %s, expected %s", r, response_text(reads[r]), expected[r]));
        end
      end
      fail_label = "";
    endtask

    task automatic test_ecc();
      matrix_t m;
      int row;
      logic [31:0] start;
      logic [31:0] stop;
      logic [27:0] lines [$];

      progress("ecc: a stuck DQ bit for 1000 lane words");
      m = random_matrix(28'h090_0000, 128, 16, 64, 1024);
      program_region(0, desc_of(m, 1'b0, 12));
      program_region(1, desc_of(m, 1'b1, 8));
      stuck_channel = int'(rng.below(4));
      stuck_lane = int'(rng.below(2));
      stuck_bit = int'(rng.below(64));
      stuck_value = rng.chance(50);
      stuck_remaining = 1000;
      stuck_on = 1'b1;
      row = 0;
      while (stuck_on) begin
        if (ar_queue.size() < 8) begin
          send_row(1, row % 128, 0, 7);
          row++;
        end
        cycles(4);
        if (row > 5000) begin
          fail("bench: stuck bit never reached 1000 lane words");
          stuck_on = 1'b0;
        end
      end
      wait_idle();
      if (corr_expected[stuck_channel] != 1000) begin
        fail($sformatf("bench: %0d corrected words counted on channel %0d", corr_expected[stuck_channel], stuck_channel));
      end
      apb_expect(12'h010 + 12'(4 * stuck_channel), 32'd1000);
      apb_wait();
      progress($sformatf("ecc: CORR%0d read after the stuck bit of lane %0d", stuck_channel, stuck_lane));

      progress("ecc: single-bit errors in every kind of line");
      foreach (memory.lines[line]) begin
        lines.push_back(line);
      end
      foreach (lines[i]) begin
        memory.correctable[lines[i]] = 4'(rng.next32() & rng.next32());
      end
      for (int r = 0; r < 32; r++) begin
        send_row(0, r, 0, 15);
      end
      for (int r = 0; r < 64; r++) begin
        send_row(1, r, 0, 7);
      end
      wait_idle();

      progress("ecc: double errors in pointer, index, value and x lines");
      poison_element(m.ptr_base, 40);
      memory.poison[m.ptr_base + 28'd5] = 4'b1000;
      for (int i = 0; i < 12; i++) begin
        row = int'(rng.below(64));
        start = memory.read_element(m.ptr_base, row);
        stop = memory.read_element(m.ptr_base, row + 1);
        if (i % 2 == 0) begin
          poison_element(m.idx_base, start + 32'(rng.below(stop - start)));
        end else begin
          poison_element(m.val_base, start + 32'(rng.below(stop - start)));
        end
      end
      for (int i = 0; i < 6; i++) begin
        memory.poison[m.x_base + 28'(rng.below(64))] = 4'(1 << rng.below(4));
      end
      disable_region(0);
      enable_region(0, desc_of(m, 1'b0, 12));
      disable_region(1);
      enable_region(1, desc_of(m, 1'b1, 8));
      for (int r = 0; r < 100; r++) begin
        send_row(0, r, 0, 15);
        send_row(1, r, 0, 7);
      end
      send_row(0, 3, 0, 127);
      send_row(1, 2, 0, 255);
      wait_idle();

      progress("ecc: poisoned values in dense beats that straddle word rows, R ready, held and slow");
      program_region(2, desc_of(straddle_matrix(28'h098_0000), 1'b0, 11));
      straddle_reads("R ready", 0, 100);
      straddle_reads("R held 400 cycles", 400, 100);
      straddle_reads("R ready 25 %", 0, 25);
    endtask

    task automatic wait_first_beat();
      while (read_queue.size() == 0 || read_queue[0].beat == 0) begin
        cycles(1);
      end
    endtask

    task automatic test_descriptors();
      matrix_t a;
      matrix_t b;
      matrix_t m;
      svu_ref_desc_t desc;
      tb_read waiting;

      a = random_matrix(28'h0a0_0000, 64, 16, 64, 1024);
      b = random_matrix(28'h0b0_0000, 64, 16, 64, 1024);
      alternate_pointers(a, 28'h0a8_0000);

      progress("descriptors: new row pointers during a len-255 gather burst, 12 reads queued");
      program_region(1, desc_of(a, 1'b1, 8));
      send_row(1, 0, 0, 255);
      wait_first_beat();
      rready_hold = 1'b1;
      disable_region(1);
      desc = desc_of(a, 1'b1, 8);
      desc.ptr_base = 28'h0a8_0000;
      write_descriptor(1, desc);
      enable_region(1, desc);
      for (int i = 0; i < 12; i++) begin
        send_row(1, rng.below(64), 0, 7);
      end
      cycles(200);
      if (read_queue.size() == 0 || read_queue[0].length != 8'd255) begin
        fail("bench: the len-255 gather burst finished before the descriptor change");
      end
      rready_hold = 1'b0;
      wait_idle();

      progress("descriptors: new matrix during a len-255 dense burst");
      program_region(0, desc_of(a, 1'b0, 12));
      send_row(0, 0, 0, 255);
      wait_first_beat();
      rready_hold = 1'b1;
      disable_region(0);
      desc = desc_of(b, 1'b0, 11);
      write_descriptor(0, desc);
      enable_region(0, desc);
      for (int i = 0; i < 12; i++) begin
        send_row(0, rng.below(64), rng.below(8) * 8, 31);
      end
      cycles(200);
      rready_hold = 1'b0;
      wait_idle();

      // the region 1 AR waits behind a burst of region 0 while the controllers take nothing, so it may or may not
      // have started when its region is reprogrammed. It reads whole under one descriptor or the other, or gets SLVERR
      progress("descriptors: region 1 reprogrammed while its AR waits behind a stalled burst of region 0");
      program_region(0, desc_of(a, 1'b0, 6));
      program_region(1, desc_of(a, 1'b1, 8));
      ready_percent = 0;
      send_row(0, 0, 0, 63);
      send_row(0, 40, 0, 0);
      desc = desc_of(b, 1'b0, 9);
      waiting = make_read(1, row_offset(1, 5, 0), 7);
      waiting.options.push_back(model.expect_burst(desc, waiting.id, waiting.address, waiting.length, 3'd5, BURST_INCR));
      waiting.alive.push_back(1'b1);
      add_slverr_option(waiting);
      issue(waiting);
      cycles(100);
      disable_region(1);
      write_descriptor(1, desc);
      enable_region(1, desc);
      cycles(40);
      ready_percent = 100;
      wait_idle();
      send_row(1, 7, 0, 15);
      wait_idle();

      progress("descriptors: pointer-cache misses");
      m = make_matrix(28'h0c0_0000, 28'h0c1_0000, 28'h0c2_0000, 28'h0c3_0000, 4096, 256, 0);
      clear_rows();
      random_rows(4096, 0, 6, 256);
      void'(write_matrix(m));
      write_vector(m.x_base, 256);
      program_region(2, desc_of(m, 1'b1, 6));
      for (int i = 0; i < 200; i++) begin
        send_row(2, rng.below(4096), 0, 1);
      end
      for (int r = 0; r < 64; r++) begin
        send_row(2, r, 0, 1);
      end
      wait_idle();

      progress("descriptors: pointer-cache invalidation");
      m = random_matrix(28'h0d0_0000, 64, 4, 32, 256);
      program_region(3, desc_of(m, 1'b0, 8));
      for (int r = 0; r < 64; r++) begin
        send_row(3, r, 0, 7);
      end
      wait_idle();
      disable_region(3);
      clear_rows();
      random_rows(64, 4, 32, 256);
      m.first_element = rng.below(16);
      void'(write_matrix(m));
      enable_region(3, desc_of(m, 1'b0, 8));
      for (int r = 0; r < 64; r++) begin
        send_row(3, r, 0, 7);
      end
      wait_idle();
    endtask

    function automatic void first_status_read();
      void'(apb_queue(1'b0, 12'h004, '0, CHECK_STATUS_AFTER_RESET));
    endfunction

    function automatic void expect_id_first();
      apb_read(12'h000);
      apb_read(region_address(0, 0));
    endfunction

    task automatic test_resets();
      matrix_t a;
      apb_request request;
      apb_request status;
      apb_request peaks;
      int channel;

      a = random_matrix(28'h0e0_0000, 64, 16, 64, 1024);
      program_region(0, desc_of(a, 1'b0, 12));
      program_region(1, desc_of(a, 1'b1, 8));

      progress("resets: core_rst_n alone in mid-traffic, new data after it");
      traffic_mix(24, 64, 0, 16, 1);
      cycles(600);
      core_reset_request = 1'b1;
      phy_junk = 1'b1;
      cycles(2);
      memory.clear();
      a = random_matrix(28'h0e0_0000, 64, 16, 64, 1024);
      cycles(128);
      phy_junk = 1'b0;
      cycles(126);
      send_row(0, 3, 0, 15);
      first_ar_pending = 1'b1;
      core_reset_request = 1'b0;
      first_status_read();
      traffic_mix(24, 64, 0, 16, 1);
      wait_idle();
      check_core_registers();

      // the partitions must ignore every beat captured less than 10 core cycles after core_rst_n rises, so the PHY
      // drives a beat on every lane up to that bound. A lane picks its beat a third of a period ahead of its edge,
      // and phy_busy falls that much earlier. The late release moves the bound as close to the next core edge as it
      // can go, and four releases meet the read clocks at different phases. STATUS and PEAK must then show no beat
      // and no flag. One beat without a tag then reaches every channel, so each peak and each UNTAGGED counter reads 1
      progress({"resets: core_rst_n alone while idle clears counters and peaks, with the PHY busy for 10 cycles after ",
                "each of 4 releases"});
      for (int round = 0; round < 4; round++) begin
        phy_busy = 1'b1;
        core_reset_late(256);
        wait_until(core_release_ps + 10 * period_ps - period_ps / 3);
        phy_busy = 1'b0;
        cycles(40);
        apb_expect(12'h004, STATUS_READY);
        void'(apb_queue(1'b0, 12'h008, '0, CHECK_PEAK));
        apb_wait();
      end
      untagged_beats();
      check_core_registers();

      progress("resets: apb_rst_n alone in mid-traffic");
      traffic_mix(24, 64, 0, 16, 1);
      cycles(500);
      apb_reset(8);
      queue_descriptor_registers();
      send_row(0, 1, 0, 3);
      send_row(1, 1, 0, 3);
      wait_idle();
      program_region(0, desc_of(a, 1'b0, 12));
      program_region(1, desc_of(a, 1'b1, 8));
      traffic_mix(16, 64, 0, 16, 1);
      wait_idle();

      progress("resets: both resets together in mid-traffic");
      traffic_mix(24, 64, 0, 16, 1);
      cycles(400);
      fork
        begin
          apb_reset(8);
          expect_id_first();
        end
        begin
          core_reset_request = 1'b1;
          cycles(2);
          memory.clear();
          a = random_matrix(28'h0e0_0000, 64, 16, 64, 1024);
          cycles(254);
          send_row(0, 2, 0, 3);
          first_ar_pending = 1'b1;
          core_reset_request = 1'b0;
        end
      join
      first_status_read();
      wait_idle();
      program_region(0, desc_of(a, 1'b0, 12));
      program_region(1, desc_of(a, 1'b1, 8));
      traffic_mix(24, 64, 0, 16, 1);
      wait_idle();
      check_core_registers();

      progress("resets: core_rst_n in each cycle of an APB read of STATUS");
      for (int offset = 0; offset < 14; offset++) begin
        request = apb_queue(1'b0, 12'h004, '0, CHECK_STATUS_IN_RESET);
        fork
          begin
            while (!request.done) begin
              @(posedge apb_clk);
            end
          end
          begin
            repeat (offset + 1) @(posedge apb_clk);
            #(1.0 + real'(rng.below(8)));
            core_reset_request = 1'b1;
            cycles(256);
            core_reset_request = 1'b0;
          end
        join
        if (request.aborted) begin
          fail($sformatf("STATUS read with core reset at apb cycle %0d did not complete", offset));
        end
        cycles(40);
      end
      apb_expect(12'h004, STATUS_READY);
      apb_wait();

      progress("resets: apb_rst_n in each cycle of an APB read of STATUS");
      for (int offset = 0; offset < 14; offset++) begin
        request = apb_queue(1'b0, 12'h004, '0, CHECK_STATUS_IN_RESET);
        fork
          begin
            while (!request.done) begin
              @(posedge apb_clk);
            end
          end
          begin
            repeat (offset) @(posedge apb_clk);
            apb_reset(8);
          end
        join
        expect_id_first();
        apb_wait();
      end
      program_region(0, desc_of(a, 1'b0, 12));
      program_region(1, desc_of(a, 1'b1, 8));
      traffic_mix(16, 64, 0, 16, 1);
      wait_idle();

      progress("resets: a tag posted to a full tag queue, then core_rst_n");
      channel = int'(rng.below(4));
      overflow_state[channel] = 1;
      traffic_mix(16, 64, 0, 16, 1);
      while (overflow_state[channel] != 3) begin
        cycles(1);
      end
      cycles(40);
      check_core_registers();
      core_reset(256);
      cycles(40);
      check_core_registers();

      progress("resets: fast read clocks overflow the elastic buffers of every channel");
      for (int c = 0; c < 4; c++) begin
        untagged_expected[c] = -1;
        fast_slots[c] = 60;
      end
      peak_limit = 12;
      cycles(120);
      status = apb_queue(1'b0, 12'h004, '0, CHECK_STATUS_OVERFLOW, 32'h0000_0fff);
      peaks = apb_queue(1'b0, 12'h008, '0, CHECK_PEAK);
      apb_wait();
      for (int c = 0; c < 4; c++) begin
        if (status.slverr || status.rdata[16] !== 1'b1 || status.rdata[2*c +: 2] == 2'b00) begin
          fail($sformatf("STATUS 0x%08h after fast read clocks, expected an overflow on channel %0d", status.rdata, c));
        end
        for (int l = 0; l < 2; l++) begin
          if (status.rdata[2*c + l] && peaks.rdata[4*(2*c + l) +: 4] != 4'd12) begin
            fail($sformatf("PEAK 0x%08h: channel %0d lane %0d overflowed with a peak of %0d", peaks.rdata, c, l,
                           peaks.rdata[4*(2*c + l) +: 4]));
          end
        end
      end
      core_reset(256);
      peak_limit = 9;
      cycles(40);
      check_core_registers();

      progress("resets: a beat on one lane sets underflow until core_rst_n");
      channel = int'(rng.below(4));
      lane_fault_request[channel] = int'(rng.below(2));
      cycles(60);
      status_expected = STATUS_READY | (32'd1 << (8 + channel));
      check_core_registers();
      core_reset(256);
      cycles(40);
      check_core_registers();
      traffic_mix(16, 64, 0, 16, 1);
      wait_idle();
    endtask

    task automatic test_stress();
      matrix_t s;
      matrix_t d;
      int peak;

      // with R held the planner runs ahead until its records hold over 100 line-buffer slots, and each row ends in
      // lane 4 of its last beat, so the highest slots also see output beats filled in part. Poisoned and clean rows
      // alternate, so clean slots fill while pair 0 takes writes with and without poison. The rounds put the same
      // rows in much the same slots, so the poisoned rows change parity every round and move their odd-beat poison
      // from pair 2 to pair 3 after two rounds
      progress({"stress: 4 rounds of 16 gather reads of rows with 125 nonzeros behind a held R channel, every other ",
                "row poisoned"});
      s = make_matrix(28'h0f0_0000, 28'h0f0_1000, 28'h0f0_2000, 28'h0f0_3000, 64, 4096, rng.below(16));
      clear_rows();
      for (int r = 0; r < 64; r++) begin
        poison_row(125, 4096, (r + r / 16) % 2 == 0, (r < 32) ? 2 : 3);
      end
      void'(write_matrix(s));
      write_vector(s.x_base, 4096);
      for (int unsigned line = 0; line < 256; line++) begin
        memory.poison[s.x_base + 28'(line)] = 4'b0001;
      end
      program_region(1, desc_of(s, 1'b1, 10));
      for (int round = 0; round < 4; round++) begin
        rready_hold = 1'b1;
        for (int r = 0; r < 16; r++) begin
          send_row(1, 16 * round + r, 0, 15);
        end
        // R is released a cycle later in each round, so that the output reader meets the fills on either parity
        cycles(1600 + round);
        rready_hold = 1'b0;
        wait_idle();
      end
      for (int unsigned line = 0; line < 256; line++) begin
        memory.poison.delete(s.x_base + 28'(line));
      end

      progress("stress: dense rows with index and value lines back to back");
      latency_min = 60;
      latency_max = 60;
      reorder = 1'b0;
      d = random_matrix(28'h100_0000, 16, 128, 256, 1024);
      program_region(0, desc_of(d, 1'b0, 12));
      for (int r = 0; r < 16; r++) begin
        send_row(0, r, 0, 127);
      end
      wait_idle();

      progress("stress: random ready, beat gaps and reordering");
      controllers_default();
      ready_percent = 40;
      gap_percent = 30;
      traffic_mix(48, 12, 0, 32, 1, 32);
      wait_idle();

      progress("stress: tags posted at the latest");
      controllers_default();
      tag_policy = TAGS_LATEST;
      traffic_mix(32, 12, 0, 32, 1, 32);
      wait_idle();

      progress("stress: 16 tags posted and not returned");
      controllers_default();
      tag_policy = TAGS_EARLY;
      latency_min = 90;
      held_limit = 20;
      for (int c = 0; c < 4; c++) begin
        posted_peak[c] = 0;
      end
      traffic_mix(32, 12, 0, 32, 1, 32);
      wait_idle();
      peak = 0;
      for (int c = 0; c < 4; c++) begin
        peak = (posted_peak[c] > peak) ? posted_peak[c] : peak;
      end
      if (peak != POSTED_LIMIT) begin
        fail($sformatf("bench: posted tags reached %0d, not %0d", peak, POSTED_LIMIT));
      end
      controllers_default();
      tag_policy = TAGS_MIXED;
      traffic_mix(16, 12, 0, 32, 1, 32);
      wait_idle();

      // a gather row whose x lines all lie in one channel asks for its x reads faster than the lines can return, so
      // the channel soon holds all 32 of its tags. The second round needs every tag of the first to have been freed
      progress("stress: all 32 tags of each channel in flight, twice");
      controllers_default();
      latency_max = 60;
      held_limit = 40;
      s = make_matrix(28'h140_0000, 28'h141_0000, 28'h142_0000, 28'h143_0000, 4, 1024, 0);
      clear_rows();
      for (int c = 0; c < 4; c++) begin
        channel_row(56, 1024, s.x_base, c);
      end
      void'(write_matrix(s));
      write_vector(s.x_base, 1024);
      program_region(1, desc_of(s, 1'b1, 8));
      for (int round = 0; round < 2; round++) begin
        for (int c = 0; c < 4; c++) begin
          tags_out_peak[c] = tags_out[c];
          send_row(1, c, 0, 7);
          wait_idle();
          if (tags_out_peak[c] != 32) begin
            fail($sformatf("channel %0d reached %0d tags in flight, not 32, in round %0d", c, tags_out_peak[c], round));
          end
        end
      end

      progress("stress: one beat without a tag on every channel");
      untagged_beats();
      controllers_default();
      traffic_mix(16, 12, 0, 32, 1, 32);
      wait_idle();
    endtask

    bit buffer_polling;

    task automatic poll_buffers();
      while (buffer_polling) begin
        cycles(1000);
        if (buffer_polling) begin
          void'(apb_queue(1'b0, 12'h004, '0, CHECK_BUFFERS));
        end
      end
    endtask

    task automatic test_wander();
      matrix_t m;
      apb_request peaks;
      int unsigned count;
      int peak;
      if (!$value$plusargs("reads=%d", count)) begin
        count = 240;
      end
      progress("wander: full traffic with every read clock at its own phase");
      m = random_matrix(28'h120_0000, 128, 16, 64, 1024);
      program_region(0, desc_of(m, 1'b0, 12));
      program_region(1, desc_of(m, 1'b1, 8));
      buffer_polling = 1'b1;
      fork
        poll_buffers();
      join_none
      traffic_mix(count, 128, 0, 64, 1);
      wait_idle();
      buffer_polling = 1'b0;

      void'(apb_queue(1'b0, 12'h004, '0, CHECK_BUFFERS));
      peaks = apb_queue(1'b0, 12'h008, '0, CHECK_PEAK);
      apb_wait();
      peak = 0;
      for (int i = 0; i < 8; i++) begin
        peak = (int'(peaks.rdata[4*i +: 4]) > peak) ? int'(peaks.rdata[4*i +: 4]) : peak;
      end
      $display("FIGURE wander_eb_peak %0d", peak);
    endtask

    task automatic test_axi();
      matrix_t m;
      int unsigned count;
      int region;
      int unsigned rows;
      int unsigned beats;
      int unsigned arlen;
      int unsigned draw;
      if (!$value$plusargs("reads=%d", count)) begin
        count = 160;
      end
      m = random_matrix(28'h130_0000, 512, 0, 64, 128);
      program_region(0, desc_of(m, 1'b0, 9));
      program_region(1, desc_of(m, 1'b1, 8));
      program_region(2, desc_of(m, 1'b0, 6));
      program_region(3, desc_of(m, 1'b1, 11));

      progress("axi: 20 ARs offered while the R channel is held");
      ar_flood = 1'b1;
      rready_hold = 1'b1;
      for (int i = 0; i < 20; i++) begin
        region = int'(rng.below(4));
        beats = 1 << (effective_pitch(region_copy[region]) - 5);
        send_row(region, rng.below(m.num_rows), 0, rng.range(2, beats - 1));
      end
      cycles(600);
      if (read_queue.size() != MAX_OUTSTANDING) begin
        fail($sformatf("%0d ARs taken with the R channel held, expected %0d", read_queue.size(), MAX_OUTSTANDING));
      end
      rready_hold = 1'b0;
      wait_idle();

      progress("axi: random bursts from arlen 0 to 255 with rready stalls");
      rready_percent = 60;
      for (int n = 0; n < 4; n++) begin
        send_row(n, rng.below(512), 0, 0);
        send_row(n, rng.below(512), 0, 255);
      end
      for (int i = 0; i < count; i++) begin
        region = int'(rng.below(4));
        rows = m.num_rows + 8;
        beats = 1 << (effective_pitch(region_copy[region]) - 5);
        draw = rng.below(100);
        if (draw < 10) begin
          arlen = 0;
        end else if (draw < 70) begin
          arlen = rng.range(1, 15);
        end else if (draw < 96) begin
          arlen = rng.range(16, 63);
        end else begin
          arlen = rng.range(64, 255);
        end
        if (rng.chance(3)) begin
          issue(make_read(region, row_offset(region, rng.below(rows), rng.below(beats)), arlen, 3'(rng.range(0, 4)),
                          2'(rng.below(4))));
        end else begin
          send_row(region, rng.below(rows), rng.below(beats), arlen);
        end
      end
      wait_idle();
      rready_percent = 100;
    endtask

    // with R held, 16 gather row jobs and the first record of a dense row fill the view's 17 jobs. The planner keeps
    // the dense row at most one record ahead of those examined, so it holds the row and the gather reads behind it.
    // The gather rows start one element into a line, so each of their records holds five index lines and four
    // output slots
    task automatic test_slots();
      matrix_t m;
      matrix_t d;
      int unsigned columns [$];
      progress({"slots: 8 gather reads of 16 beats, a dense row of 312 nonzeros and 7 more gather reads behind a held ",
                "R channel"});
      m = make_matrix(28'h150_0000, 28'h151_0000, 28'h152_0000, 28'h153_0000, 16, 1024, 1);
      clear_rows();
      random_rows(15, 128, 128, 1024);
      random_row(312, 1024);
      void'(write_matrix(m));
      write_vector(m.x_base, 1024);
      program_region(0, desc_of(m, 1'b0, 12));
      program_region(1, desc_of(m, 1'b1, 10));
      rready_hold = 1'b1;
      for (int r = 0; r < 8; r++) begin
        send_row(1, r, 0, 15);
      end
      send_row(0, 15, 0, 127);
      for (int r = 8; r < 15; r++) begin
        send_row(1, r, 0, 15);
      end
      wait_fills(300);
      rready_hold = 1'b0;
      wait_idle();

      // 15 gather jobs fill the view's jobs ahead of a dense row of two records, which the beat former cannot reach
      // with R held. The gather reads behind it then wait with all nine of their slots, in the index stream and in
      // the planner
      progress({"slots: 15 gather jobs, a dense row of 128 nonzeros in two records and 4 more gather reads behind a ",
                "held R channel"});
      d = make_matrix(28'h158_0000, 28'h159_0000, 28'h15a_0000, 28'h15b_0000, 1, 1024, 0);
      clear_rows();
      for (int unsigned k = 0; k < 128; k++) begin
        columns.push_back(8 * k);
      end
      listed_row(columns);
      void'(write_matrix(d));
      program_region(2, desc_of(d, 1'b0, 12));
      rready_hold = 1'b1;
      for (int r = 0; r < 7; r++) begin
        send_row(1, r, 0, 15);
      end
      send_row(1, 14, 0, 7);
      send_row(2, 0, 0, 127);
      for (int r = 0; r < 4; r++) begin
        send_row(1, r, 0, 15);
      end
      wait_fills(300);
      rready_hold = 1'b0;
      wait_idle();
    endtask

    // reads of the lines from first to first + count - 1 since line_reads was last cleared
    function automatic int unsigned reads_of(logic [27:0] first, int unsigned count);
      int unsigned total;
      total = 0;
      foreach (line_reads[line]) begin
        if (28'(line - first) < 28'(count)) begin
          total += line_reads[line];
        end
      end
      return total;
    endfunction

    // The unit may go on reading after the last R beat, so the lines of the read stay needed until the controllers
    // have been quiet for 200 cycles. Every line read in that time is counted for this read alone.
    task automatic read_alone(tb_read read);
      line_reads.delete();
      add_lines(read);
      issue(read);
      wait_idle();
      wait_fills(200);
      retire_lines(read);
    endtask

    function automatic string response_text(tb_read read);
      string text;
      text = "";
      foreach (read.responses[i]) begin
        text = {text, (read.responses[i] == RESP_OKAY) ? "O" : (read.responses[i] == RESP_SLVERR) ? "S" : "?"};
      end
      return text;
    endfunction

    // index or value lines that a dense burst ending at last_beat may read: whole groups of four lines from the
    // row's first line, up to the group after the one that holds the nonzero where placement stops, within the row
    function automatic int unsigned dense_line_bound(matrix_t m, int unsigned row, int unsigned last_beat);
      logic [31:0] start;
      logic [31:0] stop;
      logic [31:0] k;
      int unsigned row_lines;
      int unsigned group;
      start = memory.read_element(m.ptr_base, row);
      stop = memory.read_element(m.ptr_base, row + 1);
      if (stop <= start) begin
        return 0;
      end
      row_lines = int'(memory.element_line(m.idx_base, stop - 1) - memory.element_line(m.idx_base, start)) + 1;
      k = start;
      while (k < stop && !memory.element_poisoned(m.idx_base, k)
             && memory.read_element(m.idx_base, k) < 8 * (last_beat + 1)) begin
        k++;
      end
      if (k == stop) begin
        return row_lines;
      end
      group = int'(memory.element_line(m.idx_base, k) - memory.element_line(m.idx_base, start)) / 4;
      return (4 * (group + 2) < row_lines) ? 4 * (group + 2) : row_lines;
    endfunction

    // single-beat dense bursts, each alone, on a row whose index and value arrays run far past the beat read
    task automatic test_dense_stop();
      matrix_t m;
      int unsigned columns [$];
      int unsigned beats [3] = '{0, 5, 100};
      tb_read read;
      int unsigned bound;
      int unsigned index_reads;
      int unsigned value_reads;
      if (!$test$plusargs("max_fails=")) begin
        max_fails = 40;
      end
      progress("dense stop: row 0 of 4000 nonzeros in columns 2k + (k mod 2), beats 0, 5 and 100 read alone");
      m = make_matrix(28'h160_0000, 28'h161_0000, 28'h162_0000, 28'h163_0000, 2, 8192, 0);
      clear_rows();
      for (int unsigned k = 0; k < 4000; k++) begin
        columns.push_back(2 * k + k % 2);
      end
      listed_row(columns);
      columns.delete();
      listed_row(columns);
      void'(write_matrix(m));
      program_region(0, desc_of(m, 1'b0, 15));
      latency_min = 5;
      latency_max = 20;
      held_limit = 40;

      foreach (beats[i]) begin
        fail_label = $sformatf("dense stop: beat %0d: ", beats[i]);
        read = make_read(0, row_offset(0, 0, beats[i]), 0);
        read_alone(read);
        bound = dense_line_bound(m, 0, beats[i]);
        index_reads = reads_of(m.idx_base, 32'h1_0000);
        value_reads = reads_of(m.val_base, 32'h1_0000);
        progress($sformatf("dense stop: beat %0d: %0d index and %0d value lines read, bound %0d; R beat %0d cycles after the AR",
                           beats[i], index_reads, value_reads, bound, read.done_cycle - read.accept_cycle));
        if (index_reads > bound) begin
          fail($sformatf("%0d index lines read, at most %0d allowed", index_reads, bound));
        end
        if (value_reads > bound) begin
          fail($sformatf("%0d value lines read, at most %0d allowed", value_reads, bound));
        end
      end
      fail_label = "";
      controllers_default();
    endtask

    // one row at element 0 whose index beat 1 (k = 4 to 7) is poisoned by a double error in lane 0 (data bits 10
    // and 11)
    function automatic matrix_t cut_matrix(logic [27:0] base, int unsigned count, int unsigned step);
      matrix_t m;
      int unsigned columns [$];
      m = make_matrix(base, base + 28'h1_0000, base + 28'h2_0000, base + 28'h3_0000, 1, 2000, 0);
      clear_rows();
      for (int unsigned k = 0; k < count; k++) begin
        columns.push_back(step * k);
      end
      listed_row(columns);
      void'(write_matrix(m));
      write_vector(m.x_base, 2000);
      memory.poison[m.idx_base] = 4'b0010;
      forced_flips[{m.idx_base, 2'd1}] = {72'd0, 72'h000_0000_0000_0000_0c00};
      return m;
    endfunction

    // One gather burst of row 0 alone. The x lines of every nonzero of the burst are allowed at the controller, so
    // that reads past the cut are counted here in one line and not failed once a read.
    task automatic cut_case(string name, matrix_t m, int unsigned first_beat, int unsigned arlen);
      tb_read read;
      logic [31:0] start;
      logic [31:0] stop;
      logic [31:0] cut;
      logic [27:0] line;
      int allowed [logic [27:0]];
      int unsigned excess;
      int unsigned allowed_here;
      longint low;
      longint high;
      fail_label = $sformatf("gather cut: %s: ", name);
      start = memory.read_element(m.ptr_base, 0) + 8 * first_beat;
      stop = memory.read_element(m.ptr_base, 1);
      if (stop > start + 8 * (arlen + 1)) begin
        stop = start + 8 * (arlen + 1);
      end
      cut = start;
      while (cut < stop && !memory.element_poisoned(m.idx_base, cut)) begin
        cut++;
      end

      read = make_read(3, row_offset(3, 0, first_beat), arlen);
      for (logic [31:0] k = start; k < stop; k++) begin
        read.options[0].reads.push_back(memory.element_line(m.x_base, memory.read_element(m.idx_base, k)));
      end
      read_alone(read);

      // one x read for each nonzero ahead of the cut, none for the cut or later
      for (logic [31:0] k = start; k < cut; k++) begin
        line = memory.element_line(m.x_base, memory.read_element(m.idx_base, k));
        if (allowed.exists(line)) begin
          allowed[line]++;
        end else begin
          allowed[line] = 1;
        end
      end
      excess = 0;
      foreach (line_reads[x_line]) begin
        allowed_here = 0;
        if (allowed.exists(x_line)) begin
          allowed_here = allowed[x_line];
        end
        if (28'(x_line - m.x_base) < 28'h1_0000 && line_reads[x_line] > allowed_here) begin
          excess += line_reads[x_line] - allowed_here;
        end
      end
      low = -1;
      high = -1;
      for (logic [31:0] k = cut; k < stop; k++) begin
        line = memory.element_line(m.x_base, memory.read_element(m.idx_base, k));
        allowed_here = 0;
        if (allowed.exists(line)) begin
          allowed_here = allowed[line];
        end
        if (line_reads.exists(line)) begin
          if (line_reads[line] > allowed_here) begin
            low = (low < 0) ? longint'(k) : low;
            high = longint'(k);
          end
        end
      end
      progress($sformatf("gather cut: %s: responses %s (S SLVERR, O OKAY), %0d x reads, %s", name, response_text(read),
                         reads_of(m.x_base, 32'h1_0000),
                         (cut < stop) ? $sformatf("index poisoned from k = %0d", cut) : "no poisoned index beat"));
      if (excess > 0) begin
        fail($sformatf("%0d x reads at or past the poisoned index beat (k = %0d), lines of k = %0d to %0d read", excess,
                       cut, low, high));
      end
      fail_label = "";
    endtask

    task automatic test_gather_cut();
      matrix_t m;
      int unsigned counts [2] = '{20, 100};
      int unsigned steps [2] = '{1, 16};
      string cases [2] = '{"case A", "case B"};
      if (!$test$plusargs("max_fails=")) begin
        max_fails = 40;
      end
      foreach (counts[i]) begin
        progress($sformatf("gather cut: %0d nonzeros in columns %sk, index beat of k = 4 to 7 poisoned", counts[i],
                           (steps[i] == 1) ? "" : $sformatf("%0d", steps[i])));
        m = cut_matrix(28'h170_0000 + 28'(i) * 28'h10_0000, counts[i], steps[i]);
        program_region(3, desc_of(m, 1'b1, 9));
        cut_case(cases[i], m, 0, 15);
        cut_case($sformatf("case C, %0d nonzeros, beats 0 to 7", counts[i]), m, 0, 7);
        cut_case($sformatf("case C, %0d nonzeros, beats 8 to 15", counts[i]), m, 8, 7);
      end
    endtask
  endclass

  tb_sequences sequences;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_fails=%d", max_fails)) begin
      max_fails = 6;
    end
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = 400;
    end
    period_ps = 937;
    begin
      real period_ns;
      if ($value$plusargs("period_ns=%f", period_ns)) begin
        period_ps = longint'(period_ns * 1000.0);
      end
    end
    high_ps = period_ps / 2;
    step_ps = period_ps / 4;
    clock_origin_ps = 10000;
    begin
      logic probe;
      probe = 1'bx;
      four_state = $isunknown(probe);
    end

    rng = new(64'(seed) * 3 + 1);
    step_rng = new(64'(seed) * 5 + 2);
    for (int c = 0; c < 4; c++) begin
      clock_rng[c] = new(64'(seed) * 7 + 64'(c) + 3);
    end
    memory = new();
    model = new(memory);
    fail_count = 0;
    finished = 1'b0;
    cycle = 0;
    bench_started = 1'b0;
    core_reset_request = 1'b0;
    core_checks_armed = 1'b0;
    apb_checks_armed = 1'b0;
    core_reset_cycles = 0;
    apb_reset_cycles = 0;
    core_release_cycle = 0;
    core_release_ps = 0;
    first_ar_pending = 1'b0;
    measuring = 1'b0;
    rready_percent = 100;
    rready_hold = 1'b0;
    require_back_to_back = 1'b0;
    stuck_on = 1'b0;
    phy_junk = 1'b1;
    phy_busy = 1'b0;
    status_expected = STATUS_READY;
    peak_limit = 9;
    lines_served = 0;
    buffer_fault_reported = '{default: 1'b0};
    beats_received = 0;
    reads_completed = 0;
    last_progress_cycle = 0;
    ar_flood = 1'b0;
    ar_current = null;
    for (int c = 0; c < 4; c++) begin
      channel_epoch[c] = 0;
      posted_peak[c] = 0;
      controller_reset(c);
      for (int i = 0; i < SLOTS; i++) begin
        slot_full[c][i] = 1'b0;
        slot_last[c][i] = 1'b0;
        slot_epoch[c][i] = 0;
      end
    end
    for (int n = 0; n < 4; n++) begin
      region_copy[n] = make_desc('0, '0, '0, '0, 0, 0, 1'b0, 6);
      region_copy[n].enable = 1'b0;
    end
    controllers_default();
    if (test_name == "wander") begin
      clocks_default(85, 4, 3);
    end else begin
      clocks_default(70, 3, 2);
    end

    core_clk = 1'b0;
    apb_clk = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'(step_rng.next32());
    for (int c = 0; c < 4; c++) begin
      rd_clk[c][0] = 1'b0;
      rd_clk[c][1] = 1'b0;
    end
    randomize_inputs();
    $display("svu_top_tb: test %s seed %0d core_clk %0d ps", test_name, seed, period_ps);

    fork
      run_core_clock();
      run_apb_clock();
      run_scan_clock();
      run_apb_monitor();
      run_apb_master();
      run_watchdog();
    join_none
    for (int c = 0; c < 4; c++) begin
      automatic int channel = c;
      start_channel(channel);
      fork
        run_read_clock(channel, 0);
        run_read_clock(channel, 1);
        run_lane(channel, 0);
        run_lane(channel, 1);
      join_none
    end

    sequences = new();
    sequences.bring_up();
    case (test_name)
      "workload": sequences.test_workload();
      "rates": sequences.test_rates();
      "filled": sequences.test_filled();
      "directed": sequences.test_directed();
      "ecc": sequences.test_ecc();
      "descriptors": sequences.test_descriptors();
      "resets": sequences.test_resets();
      "stress": sequences.test_stress();
      "wander": sequences.test_wander();
      "axi": sequences.test_axi();
      "slots": sequences.test_slots();
      "dense_stop": sequences.test_dense_stop();
      "gather_cut": sequences.test_gather_cut();
      "stops": begin
        sequences.test_dense_stop();
        sequences.test_gather_cut();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    sequences.finish_run();
  end

endmodule
