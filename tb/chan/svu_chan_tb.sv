`timescale 1ns/1ps

module svu_chan_tb;

  import svu_chan_tb_pkg::*;

  localparam int QUEUE_DEPTH = 16;
  localparam int POST_LIMIT = 16;
  localparam int TAG_QUEUE_DEPTH = 20;
  localparam int BUFFER_DEPTH = 12;
  localparam int LATENCY_LIMIT = 12;
  localparam int RESET_CYCLES = 256;
  localparam int READY_CYCLES = 32;
  localparam int RETURN_LIMIT = 200;
  localparam int STAT_WINDOW = 16;
  localparam int FORWARD_WINDOW = 8;
  localparam int RESET_GRACE = 2;
  localparam int FAULT_DRAIN = 4;
  localparam int EARLY_CYCLE = 5;
  localparam int OPEN_CYCLE = 10;
  localparam longint DRIVE_PS = 60;
  localparam longint HOLD_PS = 450;
  localparam longint MONITOR_LEAD_PS = 100;
  localparam longint START_PS = 10000;
  localparam longint NEVER = 64'h0fff_ffff_ffff_ffff;
  localparam longint RING = 1024;

  localparam int STAT_CORR0 = 0;
  localparam int STAT_UNCORR0 = 2;
  localparam int STAT_UNTAGGED = 4;
  localparam int STAT_TAG_LOST = 5;
  localparam int STAT_KINDS = 6;

  localparam int POST_LATE = 0;
  localparam int POST_EARLY = 1;
  localparam int POST_MIXED = 2;

  typedef struct packed {
    logic [25:0] addr;
    logic [6:0]  tag;
    int          epoch;
    longint      accept_cycle;
    longint      ready_cycle;
    logic        stale;
    logic        posted;
    longint      post_cycle;
    logic        planned;
    longint      done_ps;
    logic        lost_tag;
    logic [1:0]  last_lanes;
  } line_t;

  typedef struct packed {
    logic [25:0] addr;
    logic [6:0]  tag;
    int          epoch;
  } request_t;

  typedef struct packed {
    logic [6:0]   tag;
    logic [1:0]   beat;
    logic [127:0] data;
    logic         poison;
    longint       capture_ps;
  } expect_t;

  typedef struct packed {
    longint     cycle;
    logic [6:0] tag;
  } post_t;

  typedef struct packed {
    int         kind;
    longint     time_ps;
  } stat_event_t;

  logic              core_clk;
  logic              core_clk_pin;
  logic              core_rst_n;
  logic [1:0]        rd_clk;
  logic              scan_clk;
  logic              test_mode;
  logic              scan_en;
  logic [1:0]        scan_in;
  logic [1:0]        scan_out;
  logic [1:0]        phy_valid;
  logic [1:0][63:0]  phy_dq;
  logic [1:0][7:0]   phy_ecc;
  logic              ctl_req_valid;
  logic              ctl_req_ready;
  logic [25:0]       ctl_req_addr;
  logic [6:0]        ctl_req_tag;
  logic              ctl_tag_valid;
  logic [6:0]        ctl_tag;
  logic              req_valid;
  logic              req_ready;
  logic [25:0]       req_addr;
  logic [6:0]        req_tag;
  logic              ret_valid;
  logic [6:0]        ret_tag;
  logic [1:0]        ret_beat;
  logic [127:0]      ret_data;
  logic              ret_poison;
  logic [1:0]        stat_overflow;
  logic              stat_underflow;
  logic [3:0]        stat_peak0;
  logic [3:0]        stat_peak1;
  logic [1:0]        stat_corr;
  logic [1:0]        stat_uncorr;
  logic              stat_untagged;
  logic              stat_tag_lost;

  svu_chan dut (
    .core_clk       (core_clk_pin),
    .core_rst_n     (core_rst_n),
    .rd_clk0        (rd_clk[0]),
    .rd_clk1        (rd_clk[1]),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .phy0_valid     (phy_valid[0]),
    .phy0_dq        (phy_dq[0]),
    .phy0_ecc       (phy_ecc[0]),
    .phy1_valid     (phy_valid[1]),
    .phy1_dq        (phy_dq[1]),
    .phy1_ecc       (phy_ecc[1]),
    .ctl_req_valid  (ctl_req_valid),
    .ctl_req_ready  (ctl_req_ready),
    .ctl_req_addr   (ctl_req_addr),
    .ctl_req_tag    (ctl_req_tag),
    .ctl_tag_valid  (ctl_tag_valid),
    .ctl_tag        (ctl_tag),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .ret_beat       (ret_beat),
    .ret_data       (ret_data),
    .ret_poison     (ret_poison),
    .stat_overflow  (stat_overflow),
    .stat_underflow (stat_underflow),
    .stat_peak0     (stat_peak0),
    .stat_peak1     (stat_peak1),
    .stat_corr      (stat_corr),
    .stat_uncorr    (stat_uncorr),
    .stat_untagged  (stat_untagged),
    .stat_tag_lost  (stat_tag_lost)
  );

  // the partition's core clock, which the faults run stops for a while; the bench keeps its own cycle count
  bit          core_clk_running;

  assign core_clk_pin = core_clk & core_clk_running;

  // run options
  string       test_name;
  int unsigned seed;
  real         period_ns;
  longint      period_ps;
  longint      half_ps;
  longint      watchdog_cycles;
  bit          garbage_mode;
  bit          failed;

  // read clock schedule
  longint      slot_base_ps;
  longint      window_shift_ps [2];
  longint      edge_ps [2][1024];
  longint      edges_ready;
  longint      offset_now [2];
  longint      offset_target [2];
  longint      offset_rate;
  bit          wander_on;
  longint      wander_common;
  longint      wander_common_step;
  longint      wander_common_center;
  longint      wander_common_span;
  longint      wander_lane [2];
  longint      wander_lane_step [2];
  longint      wander_lane_span;
  longint      drift_step [2];
  longint      drift_total [2];
  longint      lane_trail;

  // PHY slots
  longint      slot_id [1024];
  logic [1:0]  slot_valid [1024];
  logic [1:0][63:0] slot_dq [1024];
  logic [1:0][7:0]  slot_ecc [1024];
  longint      next_slot;
  bit          junk_on;

  // reset state
  bit          judging;
  bit          reset_low;
  bit          grace_done;
  bit          awaiting_ready;
  longint      reset_fall_ps;
  longint      reset_rise_ps;
  longint      ready_cycle;
  int unsigned epoch;
  longint      first_capture_ps [2];
  longint      lone_capture_ps;

  // top side
  bit          top_enable;
  int          top_rate;
  int          top_budget;
  bit          top_pending;
  logic [25:0] top_addr;
  logic [6:0]  top_tag;
  bit          tag_busy [128];
  int          tags_free;
  int          top_outstanding;
  longint      first_request_cycle;

  // request queue model
  request_t    queue_model [$];
  bit          ctl_valid_seen;
  int          forward_wait;

  // controller model
  line_t       ctl_wait [$];
  line_t       ctl_order [$];
  post_t       post_queue [$];
  longint      last_post_cycle;
  int          plan_index;
  int          post_index;
  int          ctl_ready_rate;
  int          ctl_cap;
  bit          ctl_hold;
  int          latency_min;
  int          latency_max;
  int          post_policy;
  int          post_lead_max;
  bit          commit_all;
  bit          plan_hold;
  bit          post_override;
  int          override_posts;
  int          gap_between;
  int          gap_within;
  int          plan_horizon;
  int          lost_lines;
  int          posted_peak;
  bit          stray_request;
  logic [1:0]  stray_lanes;
  int          drop_lane_request;

  // error injection
  logic [1:0][71:0] error_script [$];
  int          stuck_remaining;
  int          stuck_lane;
  int          stuck_bit;
  logic        stuck_value;

  // scoreboard
  expect_t     expected [$];
  stat_event_t stat_events [$];
  longint      stat_pulses [STAT_KINDS];
  int          latency_peak;
  int          eb_peak;
  int          peak_last [2];
  longint      beats_checked;
  longint      lines_checked;
  bit          fault_mode;
  bit          flags_expected;
  longint      fault_seen_cycle;
  logic [2:0]  fault_flags;
  bit          figures_on;
  longint      idle_cycles;

  // test mode, in which the bench drives the partition on scan_clk edges
  bit          scan_phase;

  // time
  function automatic longint now_ps();
    realtime current;
    current = $realtime;
    return longint'(current * 1000.0);
  endfunction

  /* verilator lint_off ZERODLY */
  task automatic wait_until(longint target_ps);
    longint delta;
    delta = target_ps - now_ps();
    if (delta > 0) begin
      #(real'(delta) / 1000.0);
    end
  endtask
  /* verilator lint_on ZERODLY */

  function automatic longint floor_div(longint numerator, longint denominator);
    if (numerator >= 0) begin
      return numerator / denominator;
    end
    return -((-numerator + denominator - 1) / denominator);
  endfunction

  function automatic longint core_edge(longint index);
    return START_PS + index * period_ps;
  endfunction

  // the cycle that ends with the edge sampling an input driven at this time
  function automatic longint cycle_of(longint time_ps);
    return floor_div(time_ps - START_PS - 1, period_ps);
  endfunction

  function automatic longint edges_upto(longint time_ps);
    return floor_div(time_ps - START_PS, period_ps);
  endfunction

  // random draws
  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // failure report
  function automatic void fail(string message);
    realtime current;
    if (!failed) begin
      failed = 1'b1;
      current = $realtime;
      $display("%0.3f ns: %s", current, message);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // read clock edges
  function automatic longint wander_step(longint position, longint step, longint center, longint span,
                                          int unsigned speed);
    if (position >= center + span && step > 0) begin
      return -longint'(pick(1, speed));
    end
    if (position <= center - span && step < 0) begin
      return longint'(pick(1, speed));
    end
    if (chance(2)) begin
      return (step < 0) ? -longint'(pick(1, speed)) : longint'(pick(1, speed));
    end
    return step;
  endfunction

  function automatic void compute_next_edge();
    longint slot;
    longint edge_time;
    longint difference;
    slot = edges_ready;
    if (slot > 0) begin
      for (int lane = 0; lane < 2; lane++) begin
        difference = offset_target[lane] - offset_now[lane];
        if (difference > offset_rate) begin
          difference = offset_rate;
        end else if (difference < -offset_rate) begin
          difference = -offset_rate;
        end
        offset_now[lane] += difference;
        drift_total[lane] += drift_step[lane];
      end
      if (wander_on) begin
        wander_common += wander_common_step;
        wander_common_step = wander_step(wander_common, wander_common_step, wander_common_center,
                                         wander_common_span, 4);
        for (int lane = 0; lane < 2; lane++) begin
          wander_lane[lane] += wander_lane_step[lane];
          wander_lane_step[lane] = wander_step(wander_lane[lane], wander_lane_step[lane], 0, wander_lane_span, 2);
        end
      end else begin
        // a stopped wander keeps its phase, so the placement ramps start from where the edges are
        for (int lane = 0; lane < 2; lane++) begin
          offset_now[lane] += wander_common + wander_lane[lane];
          wander_lane[lane] = 0;
        end
        wander_common = 0;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      edge_time = slot_base_ps + slot * period_ps + offset_now[lane] + wander_common + wander_lane[lane]
                  + drift_total[lane];
      // never share a time step with a core_clk edge
      if (floor_div(edge_time - START_PS, period_ps) * period_ps == edge_time - START_PS) begin
        edge_time += 1;
      end
      edge_ps[lane][ring(slot)] = edge_time;
    end
    edges_ready++;
  endfunction

  function automatic void extend_edges(longint until_ps);
    while (edges_ready < 4
           || edge_ps[0][ring(edges_ready - 1)] < until_ps
           || edge_ps[1][ring(edges_ready - 1)] < until_ps) begin
      compute_next_edge();
    end
  endfunction

  function automatic int ring(longint slot);
    return int'(slot % RING);
  endfunction

  function automatic longint edge_of(int lane, longint slot);
    while (slot >= edges_ready) begin
      compute_next_edge();
    end
    if (slot + RING <= edges_ready) begin
      fail($sformatf("bench: edge of slot %0d is no longer in the schedule", slot));
    end
    return edge_ps[lane][ring(slot)];
  endfunction

  // lane 1 carries the beat of a slot lane_trail read-clock periods later
  function automatic longint lane_slot(int lane, longint slot);
    return (lane == 1) ? slot + lane_trail : slot;
  endfunction

  function automatic longint pin_time(int lane, longint slot);
    return edge_of(lane, lane_slot(lane, slot)) + DRIVE_PS - window_shift_ps[lane];
  endfunction

  function automatic longint first_pin(longint slot);
    return (pin_time(0, slot) < pin_time(1, slot)) ? pin_time(0, slot) : pin_time(1, slot);
  endfunction

  function automatic longint last_pin(longint slot);
    return (pin_time(0, slot) > pin_time(1, slot)) ? pin_time(0, slot) : pin_time(1, slot);
  endfunction

  // the first edge after the drive, on the later lane
  function automatic longint capture_of(longint slot);
    longint late;
    late = edge_of(0, lane_slot(0, slot));
    if (edge_of(1, lane_slot(1, slot)) > late) begin
      late = edge_of(1, lane_slot(1, slot));
    end
    return late;
  endfunction

  // clocks
  task automatic run_core_clock();
    longint index;
    index = 0;
    forever begin
      wait_until(core_edge(index));
      core_clk = 1'b1;
      wait_until(core_edge(index) + half_ps);
      core_clk = 1'b0;
      index++;
    end
  endtask

  task automatic drive_unknown(int lane);
    if (garbage_mode) begin
      phy_valid[lane] = 1'($urandom);
      phy_dq[lane] = random64();
      phy_ecc[lane] = 8'($urandom);
    end else begin
      phy_valid[lane] = 1'bx;
      phy_dq[lane] = 'x;
      phy_ecc[lane] = 'x;
    end
  endtask

  task automatic run_read_clock(int lane);
    longint slot;
    longint edge_time;
    slot = 0;
    forever begin
      if (slot >= edges_ready) begin
        fail("bench: read clock schedule ran dry");
      end
      edge_time = edge_ps[lane][ring(slot)];
      wait_until(edge_time);
      rd_clk[lane] = 1'b1;
      wait_until(edge_time + half_ps);
      rd_clk[lane] = 1'b0;
      slot++;
    end
  endtask

  // the PHY window holds from DRIVE_PS to HOLD_PS after the edge as the capture flops see it, window_shift_ps
  // down the lane's clock tree, and with no tree in a zero-delay simulation it moves that much earlier
  task automatic run_lane(int lane);
    longint slot;
    longint source;
    longint edge_time;
    int index;
    slot = 0;
    forever begin
      edge_time = edge_ps[lane][ring(slot)];
      wait_until(edge_time + DRIVE_PS - window_shift_ps[lane]);
      source = (lane == 1) ? slot - lane_trail : slot;
      index = (source < 0) ? 0 : ring(source);
      if (!scan_phase && source >= 0 && slot_id[index] == source) begin
        phy_valid[lane] = slot_valid[index][lane];
        phy_dq[lane] = slot_dq[index][lane];
        phy_ecc[lane] = slot_ecc[index][lane];
      end else if (!scan_phase) begin
        phy_valid[lane] = junk_on && chance(40);
        phy_dq[lane] = random64();
        phy_ecc[lane] = 8'($urandom);
      end
      wait_until(edge_time + HOLD_PS - window_shift_ps[lane]);
      if (!scan_phase) begin
        drive_unknown(lane);
      end
      slot++;
    end
  endtask

  // tags of the top side
  function automatic logic [6:0] take_free_tag();
    int start;
    start = int'($urandom % 128);
    for (int i = 0; i < 128; i++) begin
      if (!tag_busy[(start + i) % 128]) begin
        tag_busy[(start + i) % 128] = 1'b1;
        tags_free--;
        return 7'((start + i) % 128);
      end
    end
    fail("bench: no free tag");
    return '0;
  endfunction

  function automatic void release_tag(logic [6:0] tag);
    if (!tag_busy[tag]) begin
      fail($sformatf("bench: tag %0d released twice", tag));
    end
    tag_busy[tag] = 1'b0;
    tags_free++;
    top_outstanding--;
  endfunction

  function automatic void release_all_tags();
    for (int i = 0; i < 128; i++) begin
      tag_busy[i] = 1'b0;
    end
    tags_free = 128;
    top_outstanding = 0;
  endfunction

  // beat contents and expectations
  function automatic void add_stat_event(int kind, longint time_ps);
    stat_events.push_back('{kind: kind, time_ps: time_ps});
  endfunction

  function automatic void write_beat(longint slot, line_t line, int beat, logic [1:0] lanes);
    logic [1:0][63:0] word;
    logic [1:0][7:0] check;
    logic [1:0][71:0] flips;
    decode_t decoded [2];
    expect_t entry;
    longint capture;
    int index;
    bit counted;

    counted = !line.stale && !line.lost_tag;
    flips = '0;
    if (counted && error_script.size() > 0) begin
      flips = error_script.pop_front();
    end

    for (int lane = 0; lane < 2; lane++) begin
      word[lane] = lane_word(seed, line.epoch, line.addr, beat, lane);
      if (counted && stuck_remaining > 0 && lane == stuck_lane) begin
        word[lane][stuck_bit] = ~stuck_value;
      end
      check[lane] = ecc_encode(word[lane]);
      {check[lane], word[lane]} = {check[lane], word[lane]} ^ flips[lane];
      if (counted && stuck_remaining > 0 && lane == stuck_lane) begin
        word[lane][stuck_bit] = stuck_value;
      end
      decoded[lane] = ecc_decode(word[lane], check[lane]);
    end
    if (counted && stuck_remaining > 0) begin
      stuck_remaining--;
    end

    index = ring(slot);
    slot_id[index] = slot;
    slot_valid[index] = lanes;
    slot_dq[index] = word;
    slot_ecc[index] = check;

    capture = capture_of(slot);
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane] && !line.stale && first_capture_ps[lane] > capture) begin
        first_capture_ps[lane] = capture;
      end
    end
    if (!line.stale && lanes != 2'b11) begin
      lone_capture_ps = capture;
    end
    if (line.stale || lanes != 2'b11) begin
      return;
    end
    if (line.lost_tag) begin
      add_stat_event(STAT_UNTAGGED, capture);
      return;
    end

    entry.tag = line.tag;
    entry.beat = 2'(beat);
    entry.poison = decoded[0].uncorrectable || decoded[1].uncorrectable;
    entry.data = entry.poison ? interleave(word[0], word[1]) : interleave(decoded[0].data, decoded[1].data);
    entry.capture_ps = capture;
    expected.push_back(entry);
    for (int lane = 0; lane < 2; lane++) begin
      if (decoded[lane].corrected) begin
        add_stat_event(STAT_CORR0 + lane, capture);
      end
      if (decoded[lane].uncorrectable) begin
        add_stat_event(STAT_UNCORR0 + lane, capture);
      end
    end
  endfunction

  function automatic void fill_slot(longint slot, logic [1:0] lanes);
    logic [1:0][63:0] word;
    int index;
    index = ring(slot);
    word[0] = random64();
    word[1] = random64();
    slot_id[index] = slot;
    slot_valid[index] = lanes;
    slot_dq[index] = word;
    slot_ecc[index] = {ecc_encode(word[1]), ecc_encode(word[0])};
  endfunction

  function automatic void write_stray_beat(longint slot, logic [1:0] lanes);
    fill_slot(slot, lanes);
    if (lanes == 2'b11) begin
      add_stat_event(STAT_UNTAGGED, capture_of(slot));
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane] && first_capture_ps[lane] > capture_of(slot)) begin
        first_capture_ps[lane] = capture_of(slot);
      end
    end
  endfunction

  // controller model
  function automatic int controller_load();
    return ctl_wait.size() + ctl_order.size();
  endfunction

  // tags posted before cycle p whose line has not crossed the pins by the edge that samples a post in p
  function automatic int posted_open(longint cycle);
    int count;
    count = 0;
    foreach (ctl_order[i]) begin
      if (ctl_order[i].posted && ctl_order[i].post_cycle < cycle
          && (!ctl_order[i].planned || ctl_order[i].done_ps > core_edge(cycle + 1))) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void prune_controller(longint cycle);
    while (ctl_order.size() > 0 && ctl_order[0].planned && ctl_order[0].posted
           && ctl_order[0].done_ps < core_edge(cycle) && ctl_order[0].post_cycle < cycle) begin
      void'(ctl_order.pop_front());
      plan_index--;
      post_index--;
    end
  endfunction

  function automatic void commit_lines(longint cycle);
    int ready [$];
    int choice;
    if (ctl_hold) begin
      return;
    end
    forever begin
      ready.delete();
      foreach (ctl_wait[i]) begin
        if (ctl_wait[i].ready_cycle <= cycle) begin
          ready.push_back(i);
        end
      end
      if (ready.size() == 0) begin
        return;
      end
      if (!commit_all && ctl_order.size() - plan_index >= 2) begin
        return;
      end
      choice = ready[$urandom % ready.size()];
      // the oldest line goes first once it has waited long, so that every read returns within the limit
      if (cycle - ctl_wait[ready[0]].accept_cycle > 90) begin
        choice = ready[0];
      end
      ctl_order.push_back(ctl_wait[choice]);
      ctl_wait.delete(choice);
      if (!commit_all) begin
        return;
      end
    end
  endfunction

  function automatic void post_now(longint cycle, int index);
    ctl_tag_valid = 1'b1;
    ctl_tag = ctl_order[index].tag;
    ctl_order[index].posted = 1'b1;
    ctl_order[index].post_cycle = cycle;
    last_post_cycle = cycle;
    post_index = index + 1;
  endfunction

  function automatic void drive_posts(longint cycle);
    int open;
    ctl_tag_valid = 1'b0;
    ctl_tag = 7'($urandom);
    if (post_queue.size() > 0) begin
      if (post_queue[0].cycle < cycle) begin
        fail("bench: a scheduled tag post was missed");
      end
      if (post_queue[0].cycle == cycle) begin
        ctl_tag_valid = 1'b1;
        ctl_tag = post_queue[0].tag;
        void'(post_queue.pop_front());
        return;
      end
      return;
    end
    if (post_index >= ctl_order.size()) begin
      if ((reset_low || !judging) && junk_on && chance(30)) begin
        ctl_tag_valid = 1'b1;
      end
      return;
    end
    if (post_override) begin
      override_posts++;
      if (override_posts > TAG_QUEUE_DEPTH) begin
        ctl_order[post_index].lost_tag = 1'b1;
        lost_lines++;
        add_stat_event(STAT_TAG_LOST, core_edge(cycle + 1) - 1);
      end
      post_now(cycle, post_index);
      return;
    end
    if (post_policy == POST_LATE || (post_policy == POST_MIXED && !chance(25))) begin
      return;
    end
    open = posted_open(cycle);
    if (open < POST_LIMIT) begin
      post_now(cycle, post_index);
      if (open + 1 > posted_peak) begin
        posted_peak = open + 1;
      end
    end
  endfunction

  function automatic int gap(int percent);
    int length;
    length = 0;
    while (length < 6 && chance(percent)) begin
      length++;
    end
    return length;
  endfunction

  function automatic bit plan_line(longint cycle);
    line_t line;
    longint slots [4];
    longint first_cycle;
    longint post_cycle;
    longint low;
    int open;
    bit found;
    bit late;

    line = ctl_order[plan_index];
    late = cycle - line.accept_cycle > 140;
    slots[0] = next_slot + (late ? 0 : longint'(gap(gap_between)));
    for (int beat = 1; beat < 4; beat++) begin
      slots[beat] = slots[beat - 1] + 1 + (late ? 0 : longint'(gap(gap_within)));
    end
    first_cycle = cycle_of(first_pin(slots[0]));

    if (!line.posted) begin
      low = cycle + 1;
      if (last_post_cycle + 1 > low) begin
        low = last_post_cycle + 1;
      end
      if (low > first_cycle) begin
        return 1'b0;
      end
      post_cycle = first_cycle;
      if (post_policy == POST_MIXED) begin
        post_cycle = first_cycle - longint'(pick(0, post_lead_max));
      end
      if (post_cycle < low) begin
        post_cycle = low;
      end
      found = 1'b0;
      open = 0;
      while (post_cycle <= first_cycle) begin
        open = posted_open(post_cycle);
        if (open < POST_LIMIT) begin
          found = 1'b1;
          break;
        end
        post_cycle++;
      end
      if (!found) begin
        return 1'b0;
      end
      if (open + 1 > posted_peak) begin
        posted_peak = open + 1;
      end
      post_queue.push_back('{cycle: post_cycle, tag: line.tag});
      line.posted = 1'b1;
      line.post_cycle = post_cycle;
      last_post_cycle = post_cycle;
      post_index = plan_index + 1;
    end

    for (int beat = 0; beat < 4; beat++) begin
      write_beat(slots[beat], line, beat, (beat == 3) ? line.last_lanes : 2'b11);
    end
    line.planned = 1'b1;
    line.done_ps = last_pin(slots[3]);
    if (cycle_of(line.done_ps) > line.accept_cycle + longint'(RETURN_LIMIT)) begin
      fail($sformatf("bench: controller model returns tag %0d after %0d cycles", line.tag,
                     cycle_of(line.done_ps) - line.accept_cycle));
    end
    if (line.lost_tag && !line.stale) begin
      release_tag(line.tag);
    end
    ctl_order[plan_index] = line;
    plan_index++;
    next_slot = slots[3] + 1;
    return 1'b1;
  endfunction

  function automatic void plan_slots(longint cycle);
    while (first_pin(next_slot) <= core_edge(cycle + 1)) begin
      next_slot++;
    end
    if (stray_request) begin
      stray_request = 1'b0;
      write_stray_beat(next_slot + 1, stray_lanes);
      stray_lanes = 2'b11;
      next_slot += 2;
    end
    if (plan_hold) begin
      return;
    end
    while (plan_index < ctl_order.size() && first_pin(next_slot) <= core_edge(cycle + 1 + longint'(plan_horizon))) begin
      if (!plan_line(cycle)) begin
        return;
      end
    end
  endfunction

  // drive side, at the falling edge of core_clk
  function automatic void drive_top();
    if (reset_low || !judging) begin
      req_valid = junk_on && chance(50);
      req_addr = 26'($urandom);
      req_tag = 7'($urandom);
      return;
    end
    if (!top_pending && top_enable && top_budget != 0 && tags_free > 0 && chance(top_rate)) begin
      top_pending = 1'b1;
      top_addr = 26'($urandom);
      top_tag = take_free_tag();
      top_outstanding++;
      if (top_budget > 0) begin
        top_budget--;
      end
    end
    req_valid = top_pending;
    req_addr = top_pending ? top_addr : 26'($urandom);
    req_tag = top_pending ? top_tag : 7'($urandom);
  endfunction

  function automatic void drive_cycle(longint cycle);
    extend_edges(core_edge(cycle + 12));
    if (scan_phase) begin
      plan_slots(cycle);
      return;
    end
    prune_controller(cycle);
    commit_lines(cycle);
    drive_posts(cycle);
    if (reset_low || !judging) begin
      ctl_req_ready = junk_on && chance(50);
    end else begin
      ctl_req_ready = controller_load() < ctl_cap && chance(ctl_ready_rate);
    end
    plan_slots(cycle);
    drive_top();
    scan_in = 2'($urandom);
  endfunction

  // checks, just ahead of the rising edge of core_clk
  function automatic string stat_name(int kind);
    case (kind)
      STAT_CORR0: return "stat_corr[0]";
      STAT_CORR0 + 1: return "stat_corr[1]";
      STAT_UNCORR0: return "stat_uncorr[0]";
      STAT_UNCORR0 + 1: return "stat_uncorr[1]";
      STAT_UNTAGGED: return "stat_untagged";
      default: return "stat_tag_lost";
    endcase
  endfunction

  function automatic int first_event(int kind);
    foreach (stat_events[i]) begin
      if (stat_events[i].kind == kind) begin
        return i;
      end
    end
    return -1;
  endfunction

  // every pulse takes the oldest event of its kind, which must lie before the edge that launched the pulse
  function automatic void check_stats(longint index, logic [STAT_KINDS-1:0] pulses);
    int event_index;
    for (int kind = 0; kind < STAT_KINDS; kind++) begin
      event_index = first_event(kind);
      if (pulses[kind]) begin
        stat_pulses[kind]++;
        if (event_index < 0 || stat_events[event_index].time_ps >= core_edge(index)) begin
          fail($sformatf("unexpected %s pulse", stat_name(kind)));
          return;
        end
        stat_events.delete(event_index);
        event_index = first_event(kind);
      end
      if (event_index >= 0
          && core_edge(index) > stat_events[event_index].time_ps + longint'(STAT_WINDOW) * period_ps) begin
        fail($sformatf("missing %s pulse for an event at %0d ps", stat_name(kind), stat_events[event_index].time_ps));
      end
    end
  endfunction

  function automatic void check_returns(longint index);
    expect_t head;
    int latency;
    if (ret_valid) begin
      // beats already past the buffers may still leave the pipeline, reads in flight may not
      if (fault_seen_cycle >= 0 && index > fault_seen_cycle + longint'(FAULT_DRAIN)) begin
        fail($sformatf("return beat %0d cycles after the partition flagged a fault", index - fault_seen_cycle));
      end
      if (expected.size() == 0) begin
        fail($sformatf("extra return beat: tag %0d beat %0d data %h", ret_tag, ret_beat, ret_data));
        return;
      end
      head = expected[0];
      if (head.capture_ps >= core_edge(index)) begin
        fail($sformatf("return beat before its data was captured: tag %0d beat %0d, expected tag %0d beat %0d",
                       ret_tag, ret_beat, head.tag, head.beat));
      end
      if (ret_tag !== head.tag || ret_beat !== head.beat || ret_data !== head.data || ret_poison !== head.poison) begin
        fail($sformatf("return mismatch: got tag %0d beat %0d poison %b data %h, expected tag %0d beat %0d poison %b data %h",
                       ret_tag, ret_beat, ret_poison, ret_data, head.tag, head.beat, head.poison, head.data));
      end
      latency = int'(index - edges_upto(head.capture_ps));
      if (!fault_mode) begin
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("tag %0d beat %0d took %0d core cycles from its capturing edge", head.tag, head.beat, latency));
        end
        if (latency > latency_peak) begin
          latency_peak = latency;
        end
      end
      void'(expected.pop_front());
      beats_checked++;
      if (head.beat == 2'd3) begin
        lines_checked++;
        release_tag(head.tag);
      end
    end else if (!fault_mode && expected.size() > 0
                 && index >= edges_upto(expected[0].capture_ps) + longint'(LATENCY_LIMIT)) begin
      fail($sformatf("missing return beat: tag %0d beat %0d captured at %0d ps", expected[0].tag, expected[0].beat,
                     expected[0].capture_ps));
    end
  endfunction

  function automatic void check_peaks(longint index);
    logic [3:0] peak [2];
    peak[0] = stat_peak0;
    peak[1] = stat_peak1;
    for (int lane = 0; lane < 2; lane++) begin
      if (int'(peak[lane]) > BUFFER_DEPTH) begin
        fail($sformatf("stat_peak%0d is %0d, above the buffer depth", lane, peak[lane]));
      end
      if (int'(peak[lane]) < peak_last[lane]) begin
        fail($sformatf("stat_peak%0d fell from %0d to %0d", lane, peak_last[lane], peak[lane]));
      end
      if (core_edge(index) <= first_capture_ps[lane] && peak[lane] != 0) begin
        fail($sformatf("stat_peak%0d is %0d before any beat was written", lane, peak[lane]));
      end
      if (core_edge(index) > first_capture_ps[lane] + STAT_WINDOW * period_ps && peak[lane] == 0) begin
        fail($sformatf("stat_peak%0d stays 0 after a beat", lane));
      end
      if (stat_overflow[lane] && !flags_expected) begin
        fail($sformatf("stat_overflow[%0d] set", lane));
      end
      peak_last[lane] = int'(peak[lane]);
      if (figures_on && int'(peak[lane]) > eb_peak) begin
        eb_peak = int'(peak[lane]);
      end
    end
    if (stat_underflow && !flags_expected) begin
      fail("stat_underflow set");
    end
    if ((stat_overflow != 2'b00 || stat_underflow) && fault_seen_cycle < 0) begin
      fault_seen_cycle = index;
      fault_flags = {stat_underflow, stat_overflow};
    end
  endfunction

  function automatic void check_request_side(longint index);
    request_t head;
    if (ctl_req_valid) begin
      if (queue_model.size() == 0) begin
        fail($sformatf("ctl_req_valid with no request queued (addr %h tag %0d)", ctl_req_addr, ctl_req_tag));
        return;
      end
      head = queue_model[0];
      if (ctl_req_addr !== head.addr || ctl_req_tag !== head.tag) begin
        fail($sformatf("controller request addr %h tag %0d, expected addr %h tag %0d", ctl_req_addr, ctl_req_tag,
                       head.addr, head.tag));
      end
    end else if (ctl_valid_seen) begin
      fail("ctl_req_valid fell before the request was taken");
    end
    if (queue_model.size() > 0 && !ctl_req_valid) begin
      forward_wait++;
      if (forward_wait > FORWARD_WINDOW) begin
        fail($sformatf("a queued request waits %0d cycles without ctl_req_valid", forward_wait));
      end
    end else begin
      forward_wait = 0;
    end
    if (awaiting_ready) begin
      if (req_ready) begin
        awaiting_ready = 1'b0;
        ready_cycle = index;
      end else if (index > cycle_of(reset_rise_ps) + longint'(READY_CYCLES)) begin
        fail($sformatf("req_ready still low %0d cycles after the reset", READY_CYCLES));
      end
    end
    if (!awaiting_ready && req_ready !== (queue_model.size() < QUEUE_DEPTH)) begin
      fail($sformatf("req_ready is %b with %0d requests queued", req_ready, queue_model.size()));
    end
  endfunction

  function automatic void take_handshakes(longint index);
    request_t request;
    line_t line;
    if (req_valid && req_ready) begin
      request.addr = req_addr;
      request.tag = req_tag;
      request.epoch = int'(epoch);
      queue_model.push_back(request);
      top_pending = 1'b0;
      if (first_request_cycle < 0) begin
        first_request_cycle = index;
      end
    end
    ctl_valid_seen = ctl_req_valid && !ctl_req_ready;
    if (ctl_req_valid && ctl_req_ready) begin
      request = queue_model.pop_front();
      line = '0;
      line.addr = request.addr;
      line.tag = request.tag;
      line.epoch = request.epoch;
      line.accept_cycle = index + 1;
      line.ready_cycle = index + 1 + longint'(pick(latency_min, latency_max));
      line.last_lanes = 2'b11;
      if (drop_lane_request >= 0) begin
        line.last_lanes = (drop_lane_request == 0) ? 2'b10 : 2'b01;
        drop_lane_request = -1;
      end
      ctl_wait.push_back(line);
    end
  endfunction

  function automatic void monitor_cycle(longint index);
    logic [STAT_KINDS-1:0] pulses;
    pulses = {stat_tag_lost, stat_untagged, stat_uncorr[1], stat_uncorr[0], stat_corr[1], stat_corr[0]};
    if (!judging || scan_phase) begin
      return;
    end
    if (reset_low) begin
      if (core_edge(index) <= reset_fall_ps + RESET_GRACE * period_ps) begin
        if (ret_valid && expected.size() > 0 && ret_tag === expected[0].tag && ret_beat === expected[0].beat) begin
          void'(expected.pop_front());
        end
        return;
      end
      if (!grace_done) begin
        grace_done = 1'b1;
        expected.delete();
        stat_events.delete();
        forward_wait = 0;
        ctl_valid_seen = 1'b0;
      end
      if (req_ready !== 1'b0 || ctl_req_valid !== 1'b0 || ret_valid !== 1'b0) begin
        fail($sformatf("in reset: req_ready %b ctl_req_valid %b ret_valid %b", req_ready, ctl_req_valid, ret_valid));
      end
      // every register is cleared, and every output but scan_out comes from one
      if (ctl_req_addr !== '0 || ctl_req_tag !== '0 || ret_tag !== '0 || ret_beat !== '0 || ret_data !== '0
          || ret_poison !== 1'b0) begin
        fail($sformatf("in reset: ctl_req_addr %h ctl_req_tag %h ret_tag %h ret_beat %h ret_poison %b ret_data %h",
                       ctl_req_addr, ctl_req_tag, ret_tag, ret_beat, ret_poison, ret_data));
      end
      if (pulses !== '0 || stat_overflow !== 2'b00 || stat_underflow !== 1'b0 || stat_peak0 !== 4'd0
          || stat_peak1 !== 4'd0) begin
        fail($sformatf("in reset: stat outputs %b overflow %b underflow %b peaks %0d %0d", pulses, stat_overflow,
                       stat_underflow, stat_peak0, stat_peak1));
      end
      return;
    end
    check_request_side(index);
    check_returns(index);
    check_stats(index, pulses);
    check_peaks(index);
    take_handshakes(index);
    if (ret_valid || (req_valid && req_ready) || (ctl_req_valid && ctl_req_ready)) begin
      idle_cycles = 0;
    end else if (top_outstanding > 0) begin
      idle_cycles++;
      if (idle_cycles > 2000) begin
        fail("no progress for 2000 cycles");
      end
    end
  endfunction

  task automatic run_cycles();
    longint index;
    forever begin
      @(negedge core_clk);
      index = edges_upto(now_ps());
      drive_cycle(index);
      wait_until(core_edge(index + 1) - MONITOR_LEAD_PS);
      monitor_cycle(index);
    end
  endtask

  // sequencing tasks, all called at the rising edge of core_clk
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit controller_idle();
    foreach (ctl_order[i]) begin
      if (!ctl_order[i].planned || ctl_order[i].done_ps > now_ps()) begin
        return 1'b0;
      end
    end
    return ctl_wait.size() == 0 && post_queue.size() == 0;
  endfunction

  function automatic bit stats_settled();
    return stat_events.size() == 0;
  endfunction

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (top_pending || top_outstanding > 0 || queue_model.size() > 0 || !controller_idle()
           || expected.size() > 0 || !stats_settled()) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: outstanding %0d queued %0d controller %0d expected %0d",
                       limit, top_outstanding, queue_model.size(), controller_load(), expected.size()));
      end
    end
    cycles(STAT_WINDOW + 4);
  endtask

  task automatic stop_traffic();
    top_enable = 1'b0;
    wait_quiet(4000);
  endtask

  function automatic void set_traffic(int rate, int ready_rate, int between, int inner);
    top_enable = 1'b1;
    top_budget = -1;
    top_rate = rate;
    ctl_ready_rate = ready_rate;
    gap_between = between;
    gap_within = inner;
    ctl_cap = (between == 0 && inner == 0) ? 24 : 20;
  endfunction

  function automatic void default_controller();
    ctl_ready_rate = 70;
    ctl_cap = 24;
    ctl_hold = 1'b0;
    latency_min = 60;
    latency_max = 100;
    post_policy = POST_MIXED;
    post_lead_max = 6;
    commit_all = 1'b0;
    plan_hold = 1'b0;
    post_override = 1'b0;
    gap_between = 20;
    gap_within = 10;
    plan_horizon = 3;
  endfunction

  function automatic longint nudge(longint time_ps);
    longint phase;
    longint result;
    result = time_ps;
    for (int attempt = 0; attempt < 8; attempt++) begin
      phase = result - START_PS - edges_upto(result) * period_ps;
      if (phase == 0 || phase == half_ps || phase == period_ps - MONITOR_LEAD_PS) begin
        result++;
      end
    end
    return result;
  endfunction

  task automatic reset_assert();
    wait_until(now_ps() + 200);
    core_rst_n = 1'b0;
    reset_low = 1'b1;
    reset_fall_ps = now_ps();
    grace_done = 1'b0;
    epoch++;
    top_pending = 1'b0;
    queue_model.delete();
    release_all_tags();
    for (int i = 0; i < ctl_wait.size(); i++) begin
      ctl_wait[i].stale = 1'b1;
    end
    for (int i = 0; i < ctl_order.size(); i++) begin
      ctl_order[i].stale = 1'b1;
    end
  endtask

  // releases at release_ps, or at the first clean time after the minimum length
  task automatic reset_release(longint release_ps);
    longint target;
    target = release_ps;
    if (target < reset_fall_ps + RESET_CYCLES * period_ps) begin
      target = reset_fall_ps + RESET_CYCLES * period_ps;
    end
    target = nudge(target);
    wait_until(target - 4 * period_ps);
    junk_on = 1'b0;
    wait_until(target);
    if (!controller_idle()) begin
      fail("bench: the controller model still returns reads at the end of the reset");
    end
    core_rst_n = 1'b1;
    reset_low = 1'b0;
    reset_rise_ps = now_ps();
    awaiting_ready = 1'b1;
    first_request_cycle = -1;
    fault_seen_cycle = -1;
    first_capture_ps[0] = NEVER;
    first_capture_ps[1] = NEVER;
    lone_capture_ps = NEVER;
    peak_last[0] = 0;
    peak_last[1] = 0;
    idle_cycles = 0;
    if (top_enable && top_budget != 0) begin
      top_pending = 1'b1;
      top_addr = 26'($urandom);
      top_tag = take_free_tag();
      top_outstanding++;
      if (top_budget > 0) begin
        top_budget--;
      end
    end
  endtask

  task automatic reset_cycle(int length);
    reset_assert();
    cycles(RESET_GRACE + 2);
    junk_on = 1'b1;
    reset_release(reset_fall_ps + length * period_ps);
    @(posedge core_clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (awaiting_ready) begin
      cycles(1);
      waited++;
      if (waited > READY_CYCLES + 4) begin
        fail("req_ready did not rise after reset");
      end
    end
  endtask

  function automatic longint slot_after(int lane, longint time_ps);
    longint slot;
    slot = edges_ready - 1;
    while (slot > edges_ready - RING + 1 && edge_of(lane, slot - 1) > time_ps) begin
      slot--;
    end
    return slot;
  endfunction

  function automatic void set_phases(longint lane0, longint lane1);
    offset_target[0] = lane0;
    offset_target[1] = lane1;
  endfunction

  task automatic wait_phases();
    while (offset_now[0] != offset_target[0] || offset_now[1] != offset_target[1]) begin
      cycles(1);
    end
    cycles(80);
  endtask

  function automatic void print_figures();
    $display("FIGURE eb_peak %0d", eb_peak);
    $display("FIGURE chan_latency_cycles %0d", latency_peak);
  endfunction

  function automatic void progress(string label);
    $display("%s: %0d lines, %0d beats checked, latency peak %0d, stat_peak %0d/%0d", label, lines_checked,
             beats_checked, latency_peak, stat_peak0, stat_peak1);
  endfunction

  // tests
  task automatic test_workload();
    wander_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      set_traffic(100, 100, 0, 0);
      cycles(2500);
      set_traffic(60, 60, 30, 15);
      cycles(1500);
      set_traffic(pick(20, 90), pick(20, 100), pick(0, 40), pick(0, 20));
      cycles(1000);
    end
    stop_traffic();
    progress("workload");
  endtask

  task automatic test_offsets();
    longint lag;
    longint anchor;
    int lane_peak [2];
    wander_on = 1'b0;
    for (int step = 0; step < 6; step++) begin
      lag = (step < 5) ? (period_ps * (112 + 10 * step) + 80) / 160 : (period_ps * 99 + 50) / 100;
      for (int placement = 0; placement < 4; placement++) begin
        anchor = (placement % 2 == 0) ? 1 : period_ps - 1;
        if (placement < 2) begin
          set_phases(anchor - lag, anchor);
        end else begin
          set_phases(anchor - period_ps, anchor - period_ps + lag);
        end
        wait_phases();
        reset_cycle(RESET_CYCLES);
        wait_ready();
        set_traffic(100, 100, 0, 0);
        cycles(420);
        stop_traffic();
        lane_peak[0] = int'(stat_peak0);
        lane_peak[1] = int'(stat_peak1);
        $display("lane 1 lag %0d ps, lane %0d edge %0s1 ps from core_clk: stat_peak %0d/%0d, latency peak %0d",
                 lag, (placement < 2) ? 1 : 0, (placement % 2 == 0) ? "+" : "-", lane_peak[0], lane_peak[1],
                 latency_peak);
      end
    end
    progress("offsets");
  endtask

  task automatic test_tags();
    int lost_before;
    wander_on = 1'b1;

    // sixteen tags posted ahead, lines back to back
    for (int burst = 0; burst < 5; burst++) begin
      post_policy = POST_EARLY;
      commit_all = 1'b1;
      set_traffic(100, 100, 0, 0);
      ctl_cap = 40;
      top_budget = 32;
      cycles(40);
      wait_quiet(4000);
    end
    if (posted_peak != POST_LIMIT) begin
      fail($sformatf("bench: early posting reached only %0d open tags", posted_peak));
    end
    $display("early posting: %0d tags open at most", posted_peak);

    // every tag posted in the cycle of its first beat
    default_controller();
    post_policy = POST_LATE;
    set_traffic(100, 100, 0, 0);
    cycles(1500);
    set_traffic(70, 70, 25, 10);
    cycles(1000);
    stop_traffic();
    progress("late posting");

    // beats with no tag, alone in both buffers after a reset
    reset_cycle(RESET_CYCLES);
    wait_ready();
    for (int stray = 0; stray < 3; stray++) begin
      cycles(30);
      stray_request = 1'b1;
      cycles(STAT_WINDOW + 8);
      if (stat_peak0 !== 4'd1 || stat_peak1 !== 4'd1) begin
        fail($sformatf("stat_peak %0d/%0d after single beats", stat_peak0, stat_peak1));
      end
    end

    // a beat with no tag between lines
    for (int stray = 0; stray < 3; stray++) begin
      cycles(pick(5, 30));
      stray_request = 1'b1;
      cycles(STAT_WINDOW + 8);
      default_controller();
      set_traffic(80, 80, 10, 5);
      cycles(300);
      stop_traffic();
    end

    // a tag posted to a full queue
    default_controller();
    commit_all = 1'b1;
    plan_hold = 1'b1;
    post_override = 1'b1;
    override_posts = 0;
    latency_min = 60;
    latency_max = 60;
    lost_before = lost_lines;
    set_traffic(100, 100, 0, 0);
    ctl_cap = 40;
    top_budget = TAG_QUEUE_DEPTH + 1;
    while (override_posts < TAG_QUEUE_DEPTH + 1) begin
      cycles(1);
    end
    post_override = 1'b0;
    plan_hold = 1'b0;
    wait_quiet(2000);
    if (lost_lines != lost_before + 1) begin
      fail("bench: the lost tag case did not run");
    end

    default_controller();
    set_traffic(80, 80, 10, 5);
    cycles(600);
    stop_traffic();
    progress("tags");
  endtask

  task automatic test_ecc();
    logic [1:0][71:0] flips;
    longint corr_before;
    int first;
    int second;
    wander_on = 1'b1;

    // one flipped bit in every position of each lane, then in both lanes at once
    for (int lane = 0; lane < 2; lane++) begin
      for (int position = 0; position < 72; position++) begin
        flips = '0;
        flips[lane][position] = 1'b1;
        error_script.push_back(flips);
      end
    end
    for (int position = 0; position < 72; position++) begin
      flips = '0;
      flips[0][position] = 1'b1;
      flips[1][71 - position] = 1'b1;
      error_script.push_back(flips);
    end

    // a data bit with check bit 7, a double error whose syndrome names that data bit
    for (int lane = 0; lane < 2; lane++) begin
      for (int position = 0; position < 64; position++) begin
        flips = '0;
        flips[lane][position] = 1'b1;
        flips[lane][71] = 1'b1;
        error_script.push_back(flips);
      end
    end

    // two flipped bits in one lane word
    for (int i = 0; i < 160; i++) begin
      flips = '0;
      first = int'(pick(0, 71));
      second = int'(pick(0, 70));
      if (second >= first) begin
        second++;
      end
      flips[i % 2][first] = 1'b1;
      flips[i % 2][second] = 1'b1;
      error_script.push_back(flips);
      if (chance(30)) begin
        error_script.push_back('0);
      end
    end

    // three flipped bits, some miscorrected and some detected
    for (int i = 0; i < 60; i++) begin
      flips = '0;
      for (int k = 0; k < 3; k++) begin
        flips[i % 2][pick(0, 71)] = 1'b1;
      end
      if (^flips[i % 2] == 1'b0) begin
        flips[i % 2] = '0;
      end
      error_script.push_back(flips);
    end

    set_traffic(90, 90, 15, 5);
    while (error_script.size() > 0) begin
      cycles(50);
    end
    stop_traffic();
    progress("ecc single, double and triple errors");

    // a stuck DQ bit
    stuck_lane = int'(pick(0, 1));
    stuck_bit = int'(pick(0, 63));
    stuck_value = 1'($urandom);
    stuck_remaining = 1000;
    corr_before = stat_pulses[STAT_CORR0 + stuck_lane];
    set_traffic(100, 100, 5, 5);
    while (stuck_remaining > 0) begin
      cycles(50);
    end
    stop_traffic();
    if (stat_pulses[STAT_CORR0 + stuck_lane] - corr_before != 1000) begin
      fail($sformatf("stuck bit: %0d stat_corr pulses for 1000 beats", stat_pulses[STAT_CORR0 + stuck_lane]
                     - corr_before));
    end
    $display("stuck bit %0d of lane %0d at %b: 1000 stat_corr pulses", stuck_bit, stuck_lane, stuck_value);
    progress("ecc");
  endtask

  // the buffers open at the earliest on core_clk edge OPEN_CYCLE after the rise of core_rst_n, edge 1 being the
  // first to see it high. Every beat here is driven after edge EARLY_CYCLE - 1 and has left both lanes' pins before
  // edge OPEN_CYCLE, so the partition must ignore it.
  task automatic beats_before_opening();
    longint rise_cycle;
    longint from_ps;
    longint until_ps;
    longint slot;
    longint first_slot;
    longint lines_before;
    int beats;
    int fewest;
    int most;
    string moved;

    fewest = int'(RING);
    most = 0;
    for (int round = 0; round < 8; round++) begin
      // release at eight phases of core_clk
      reset_assert();
      cycles(RESET_GRACE + 2);
      junk_on = 1'b1;
      reset_release(reset_fall_ps + RESET_CYCLES * period_ps + (period_ps * (2 * round + 1)) / 16);

      // every slot that fits, on both lanes
      rise_cycle = cycle_of(reset_rise_ps);
      from_ps = core_edge(rise_cycle + EARLY_CYCLE - 1);
      until_ps = core_edge(rise_cycle + OPEN_CYCLE);
      slot = next_slot;
      while (pin_time(0, slot) <= from_ps || pin_time(1, slot) <= from_ps) begin
        slot++;
      end
      first_slot = slot;
      while (pin_time(0, slot) + HOLD_PS - DRIVE_PS < until_ps
             && pin_time(1, slot) + HOLD_PS - DRIVE_PS < until_ps) begin
        fill_slot(slot, 2'b11);
        slot++;
      end
      next_slot = slot;
      beats = int'(slot - first_slot);
      if (beats < 4) begin
        fail($sformatf("bench: only %0d beats fit before the buffers open", beats));
      end
      fewest = (beats < fewest) ? beats : fewest;
      most = (beats > most) ? beats : most;

      // sampled at the falling edge, half a cycle before the monitor sees the same values, so that a beat taken
      // early is reported here and not as a stray return or peak
      while (edges_upto(now_ps()) < rise_cycle + OPEN_CYCLE + LATENCY_LIMIT + STAT_WINDOW) begin
        @(negedge core_clk);
        if (ret_valid !== 1'b0 || stat_untagged !== 1'b0 || stat_tag_lost !== 1'b0 || stat_corr !== 2'b00
            || stat_uncorr !== 2'b00 || stat_overflow !== 2'b00 || stat_underflow !== 1'b0 || stat_peak0 !== 4'd0
            || stat_peak1 !== 4'd0) begin
          moved = $sformatf("ret_valid %b stat_untagged %b stat_tag_lost %b stat_corr %b stat_uncorr %b overflow %b",
                            ret_valid, stat_untagged, stat_tag_lost, stat_corr, stat_uncorr, stat_overflow);
          fail($sformatf("beats before the buffers open: edge %0d after the rise, %s underflow %b stat_peak %0d/%0d",
                         edges_upto(now_ps()) - rise_cycle, moved, stat_underflow, stat_peak0, stat_peak1));
        end
      end
      @(posedge core_clk);
      wait_ready();

      // lines after the opening
      lines_before = lines_checked;
      set_traffic(100, 100, 0, 0);
      top_budget = 4;
      cycles(20);
      stop_traffic();
      if (lines_checked != lines_before + 4) begin
        fail($sformatf("lines after the opening: %0d of 4 returned", lines_checked - lines_before));
      end
    end
    $display("beats before the buffers open: 8 resets, %0d to %0d beats on each lane after edge %0d and before edge %0d",
             fewest, most, EARLY_CYCLE - 1, OPEN_CYCLE);
    progress("beats before the buffers open");
  endtask

  task automatic test_resets();
    longint anchor;
    longint release_ps;
    wander_on = 1'b1;

    // minimum length in mid-traffic
    for (int round = 0; round < 3; round++) begin
      set_traffic(100, 90, 5, 5);
      cycles(pick(300, 900));
      reset_assert();
      cycles(RESET_GRACE + 2);
      junk_on = 1'b1;
      reset_release(reset_fall_ps + RESET_CYCLES * period_ps);
      wait_ready();
      if (first_request_cycle != ready_cycle) begin
        fail("bench: no request in the first ready cycle");
      end
    end
    cycles(600);
    stop_traffic();
    progress("mid-traffic resets");

    // release swept across one read clock period of each lane
    wander_on = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      if (lane == 0) begin
        set_phases(period_ps / 3, period_ps / 3 + (period_ps * 6) / 10);
      end else begin
        set_phases(period_ps / 5 + (period_ps * 6) / 10, period_ps / 5);
      end
      wait_phases();
      for (int step = 0; step < 16; step++) begin
        set_traffic(100, 100, 0, 0);
        latency_min = 60;
        latency_max = 60;
        reset_assert();
        cycles(RESET_GRACE + 2);
        junk_on = 1'b1;
        cycles(RESET_CYCLES);
        anchor = edge_of(lane, slot_after(lane, now_ps() + 4 * period_ps));
        release_ps = anchor + (period_ps * (2 * step + 1)) / 32;
        reset_release(release_ps);
        wait_ready();
        cycles(160);
        default_controller();
      end
    end
    set_traffic(100, 100, 0, 0);
    cycles(300);
    stop_traffic();
    progress("reset release sweep");
    wander_on = 1'b1;
    beats_before_opening();
    test_scan_mode();
  endtask

  // test_mode takes scan_clk at every clock root, and with scan_en low the partition works on it as on its own
  // clocks. The bench drives every input at the falling edge of scan_clk and samples the outputs there.
  task automatic scan_cycles(int count);
    repeat (count) @(negedge scan_clk);
  endtask

  task automatic run_scan_clock();
    while (scan_phase) begin
      #5.0;
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
    end
  endtask

  function automatic void scan_idle_inputs();
    req_valid = 1'b0;
    req_addr = 26'($urandom);
    req_tag = 7'($urandom);
    ctl_req_ready = 1'b0;
    ctl_tag_valid = 1'b0;
    ctl_tag = 7'($urandom);
    for (int lane = 0; lane < 2; lane++) begin
      phy_valid[lane] = 1'b0;
      phy_dq[lane] = random64();
      phy_ecc[lane] = 8'($urandom);
    end
  endfunction

  function automatic void scan_check_quiet(string when);
    if (stat_corr !== 2'b00 || stat_uncorr !== 2'b00 || stat_untagged !== 1'b0 || stat_tag_lost !== 1'b0
        || stat_overflow !== 2'b00 || stat_underflow !== 1'b0) begin
      fail($sformatf("test mode, %s: stat_corr %b stat_uncorr %b stat_untagged %b stat_tag_lost %b overflow %b underflow %b",
                     when, stat_corr, stat_uncorr, stat_untagged, stat_tag_lost, stat_overflow, stat_underflow));
    end
  endfunction

  task automatic test_scan_mode();
    logic [25:0] addr;
    logic [6:0] tag;
    logic [1:0][63:0] word [4];
    expect_t beat_expected [$];
    int waited;
    int returned;

    returned = 0;

    // a functional reset hands the partition over to scan_clk
    reset_assert();
    cycles(RESET_GRACE + 2);
    scan_phase = 1'b1;
    scan_idle_inputs();
    test_mode = 1'b1;
    fork
      run_scan_clock();
    join_none
    scan_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;

    // ready within 32 cycles
    waited = 0;
    while (req_ready !== 1'b1) begin
      if (ctl_req_valid !== 1'b0 || ret_valid !== 1'b0) begin
        fail($sformatf("test mode, before ready: ctl_req_valid %b ret_valid %b", ctl_req_valid, ret_valid));
      end
      scan_check_quiet("before ready");
      scan_cycles(1);
      waited++;
      if (waited > READY_CYCLES) begin
        fail($sformatf("test mode: req_ready still low %0d scan_clk cycles after the reset", READY_CYCLES));
        return;
      end
    end

    // one request through the queue to the controller
    addr = 26'($urandom);
    tag = 7'($urandom);
    req_valid = 1'b1;
    req_addr = addr;
    req_tag = tag;
    scan_cycles(1);
    req_valid = 1'b0;
    waited = 0;
    while (ctl_req_valid !== 1'b1) begin
      scan_cycles(1);
      waited++;
      if (waited > FORWARD_WINDOW) begin
        fail("test mode: no controller request for the queued request");
        return;
      end
    end
    if (ctl_req_addr !== addr || ctl_req_tag !== tag) begin
      fail($sformatf("test mode: controller request addr %h tag %0d, expected addr %h tag %0d", ctl_req_addr,
                     ctl_req_tag, addr, tag));
    end
    ctl_req_ready = 1'b1;
    scan_cycles(1);
    ctl_req_ready = 1'b0;

    // the tag, then four beats on both lanes back to back. Beat b is captured at the end of step b + 1, so
    // step s sees it s - b - 2 cycles after its capture.
    for (int step = 0; step < 20; step++) begin
      if (ctl_req_valid !== 1'b0) begin
        fail("test mode: a second controller request");
      end
      scan_check_quiet("returning a line");
      if (ret_valid === 1'b1) begin
        if (beat_expected.size() == 0) begin
          fail($sformatf("test mode: extra return beat, tag %0d beat %0d", ret_tag, ret_beat));
        end else begin
          if (ret_tag !== beat_expected[0].tag || ret_beat !== beat_expected[0].beat || ret_data !== beat_expected[0].data
              || ret_poison !== 1'b0) begin
            fail($sformatf("test mode: return tag %0d beat %0d poison %b data %h, expected tag %0d beat %0d data %h", ret_tag,
                           ret_beat, ret_poison, ret_data, beat_expected[0].tag, beat_expected[0].beat,
                           beat_expected[0].data));
          end
          void'(beat_expected.pop_front());
          returned++;
        end
      end else if (ret_valid !== 1'b0) begin
        fail("test mode: ret_valid unknown");
      end
      if (returned < 4 && step - returned - 2 >= LATENCY_LIMIT) begin
        fail($sformatf("test mode: beat %0d not returned within %0d cycles of its capture", returned, LATENCY_LIMIT));
      end
      scan_idle_inputs();
      if (step == 0) begin
        ctl_tag_valid = 1'b1;
        ctl_tag = tag;
      end else if (step <= 4) begin
        for (int lane = 0; lane < 2; lane++) begin
          word[step - 1][lane] = lane_word(seed, epoch, addr, step - 1, lane);
          phy_valid[lane] = 1'b1;
          phy_dq[lane] = word[step - 1][lane];
          phy_ecc[lane] = ecc_encode(word[step - 1][lane]);
        end
        beat_expected.push_back('{tag: tag, beat: 2'(step - 1), data: interleave(word[step - 1][0], word[step - 1][1]),
                                  poison: 1'b0, capture_ps: 0});
      end
      scan_cycles(1);
    end
    if (stat_peak0 < 4'd1 || stat_peak0 > 4'd4 || stat_peak1 < 4'd1 || stat_peak1 > 4'd4) begin
      fail($sformatf("test mode: stat_peak %0d/%0d after one line", stat_peak0, stat_peak1));
    end

    // back to the functional clocks through a reset
    reset_assert();
    scan_cycles(4);
    test_mode = 1'b0;
    scan_phase = 1'b0;
    cycles(RESET_GRACE + 2);
    junk_on = 1'b1;
    reset_release(reset_fall_ps + RESET_CYCLES * period_ps);
    wait_ready();
    set_traffic(100, 90, 5, 5);
    cycles(400);
    stop_traffic();
    progress("test mode");
  endtask

  task automatic test_queue();
    wander_on = 1'b1;
    for (int round = 0; round < 8; round++) begin
      set_traffic(100, 0, 10, 5);
      cycles(pick(40, 120));
      ctl_ready_rate = pick(10, 40);
      cycles(pick(50, 150));
      ctl_ready_rate = 100;
      cycles(pick(20, 60));
      top_rate = pick(5, 60);
      ctl_ready_rate = pick(30, 100);
      cycles(pick(100, 300));
    end
    stop_traffic();
    progress("queue");
  endtask

  task automatic test_garbage();
    garbage_mode = 1'b1;
    wander_on = 1'b1;
    set_traffic(100, 100, 0, 0);
    cycles(1500);
    set_traffic(60, 60, 30, 15);
    cycles(1500);
    stop_traffic();
    progress("garbage outside the window");
  endtask

  task automatic wait_controller();
    while (!controller_idle()) begin
      cycles(1);
    end
  endtask

  task automatic wait_fault(int limit, string what);
    int waited;
    waited = 0;
    while (fault_seen_cycle < 0) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no fault flag after %s", what));
      end
    end
  endtask

  function automatic void forget_expected();
    expected.delete();
    stat_events.delete();
  endfunction

  // after a fault the partition drops every beat and tag, so more lines than the tag queue holds pass unseen
  task automatic lines_after_fault(int count);
    set_traffic(100, 100, 0, 0);
    top_budget = count;
    cycles(count * 5 + 150);
    wait_controller();
    if (fault_seen_cycle < 0) begin
      fail("bench: no fault seen");
    end
  endtask

  task automatic fast_clocks(logic [1:0] lanes);
    string name;
    name = (lanes == 2'b11) ? "s of lanes 0 and 1" : $sformatf(" of lane %0d", lanes[1]);
    set_traffic(90, 90, 10, 5);
    cycles(400);
    stop_traffic();
    flags_expected = 1'b1;
    fault_mode = 1'b1;
    commit_all = 1'b1;
    ctl_hold = 1'b1;
    latency_min = 60;
    latency_max = 60;
    set_traffic(100, 100, 0, 0);
    ctl_cap = 40;
    top_budget = 20;
    cycles(100);
    ctl_hold = 1'b0;
    drift_step[0] = lanes[0] ? -(period_ps / 4) : 0;
    drift_step[1] = lanes[1] ? -(period_ps / 4) : 0;
    wait_fault(300, "fast read clocks");
    drift_step[0] = 0;
    drift_step[1] = 0;
    wait_controller();
    cycles(STAT_WINDOW);
    if (fault_flags[1:0] == 2'b00 || (lanes != 2'b11 && fault_flags != {1'b0, lanes})) begin
      fail($sformatf("read clock%0s fast: first flags overflow %b underflow %b", name, fault_flags[1:0], fault_flags[2]));
    end
    if ((stat_overflow[0] && stat_peak0 != 4'(BUFFER_DEPTH)) || (stat_overflow[1] && stat_peak1 != 4'(BUFFER_DEPTH))) begin
      fail($sformatf("overflow %b with stat_peak %0d/%0d", stat_overflow, stat_peak0, stat_peak1));
    end
    $display("read clock%0s fast: overflow %b underflow %b stat_peak %0d/%0d", name, stat_overflow, stat_underflow,
             stat_peak0, stat_peak1);
    default_controller();
    lines_after_fault(TAG_QUEUE_DEPTH + 4);
    if (lanes != 2'b11 && stat_overflow != lanes) begin
      fail($sformatf("lines after an overflow of lane %0d: overflow %b", lanes[1], stat_overflow));
    end
    forget_expected();
    // the fast lanes lost whole periods, so their next edges wait until they line up again
    drift_total[0] = 0;
    drift_total[1] = 0;
    reset_cycle(RESET_CYCLES);
    fault_mode = 1'b0;
    flags_expected = 1'b0;
    wait_ready();
  endtask

  // lane 1 runs whole read-clock periods behind lane 0 with both clocks in phase, so the first beat of a line
  // that follows a gap waits exactly lane_trail core cycles for its partner
  task automatic trailing_lane();
    wander_on = 1'b0;
    set_phases(period_ps / 3, period_ps / 3);
    wait_phases();

    // two cycles alone
    lane_trail = 2;
    set_traffic(80, 80, 60, 0);
    cycles(1500);
    stop_traffic();
    lane_trail = 0;
    progress("lane 1 two periods behind");

    // three cycles alone
    lane_trail = 3;
    flags_expected = 1'b1;
    fault_mode = 1'b1;
    set_traffic(100, 100, 0, 0);
    top_budget = 1;
    wait_fault(400, "a lane three periods behind");
    wait_controller();
    cycles(STAT_WINDOW);
    if (fault_flags !== 3'b100 || stat_underflow !== 1'b1 || stat_overflow !== 2'b00) begin
      fail($sformatf("lane 1 three periods behind: first flags overflow %b underflow %b, now overflow %b underflow %b",
                     fault_flags[1:0], fault_flags[2], stat_overflow, stat_underflow));
    end
    lane_trail = 0;
    forget_expected();
    reset_cycle(RESET_CYCLES);
    fault_mode = 1'b0;
    flags_expected = 1'b0;
    wait_ready();
    wander_on = 1'b1;
    progress("lane 1 three periods behind");
  endtask

  // neither buffer is read while the partition's core clock stands, so three lines fill both to their depth, and
  // with the read pointers standing the writers see exactly what they hold. Two stray beats and two lines after a
  // reset first bring every pointer to entry 10, so the held beats wrap round the end of the buffer. With extra_beat
  // a lone beat on lane 0 goes ahead of the lines, and their last beat finds lane 0's buffer full.
  task automatic stopped_core_clock(bit extra_beat);
    reset_cycle(RESET_CYCLES);
    wait_ready();

    // ten beats through each buffer
    for (int stray = 0; stray < 2; stray++) begin
      stray_request = 1'b1;
      cycles(STAT_WINDOW + 8);
    end
    set_traffic(100, 100, 0, 0);
    top_budget = 2;
    cycles(20);
    wait_quiet(1000);

    // three lines accepted and their tags posted, with no beat yet
    commit_all = 1'b1;
    ctl_hold = 1'b1;
    plan_hold = 1'b1;
    post_policy = POST_EARLY;
    latency_min = 20;
    latency_max = 20;
    top_budget = 3;
    while (ctl_wait.size() < 3) begin
      cycles(1);
    end
    ctl_hold = 1'b0;
    while (ctl_wait.size() > 0 || post_index < ctl_order.size()) begin
      cycles(1);
    end
    cycles(4);

    // the beats cross the pins with the clock stopped; the gate only moves while core_clk is low
    @(negedge core_clk);
    core_clk_running = 1'b0;
    fault_mode = 1'b1;
    flags_expected = extra_beat;
    if (extra_beat) begin
      stray_lanes = 2'b01;
      stray_request = 1'b1;
    end
    plan_hold = 1'b0;
    wait_controller();
    cycles(8);
    @(negedge core_clk);
    core_clk_running = 1'b1;
    @(posedge core_clk);

    if (!extra_beat) begin
      // every held beat returns, with no latency bound because it waited on a stopped clock
      top_enable = 1'b0;
      wait_quiet(400);
      fault_mode = 1'b0;
      if (stat_peak0 != 4'(BUFFER_DEPTH) || stat_peak1 != 4'(BUFFER_DEPTH)) begin
        fail($sformatf("core clock stopped, twelve beats held: stat_peak %0d/%0d", stat_peak0, stat_peak1));
      end
      progress("core clock stopped, twelve beats held");
    end else begin
      // the beat past the depth sets the overflow of lane 0 alone
      wait_fault(40, "a beat past the depth of lane 0");
      cycles(STAT_WINDOW);
      if (fault_flags !== 3'b001 || stat_overflow !== 2'b01 || stat_underflow !== 1'b0
          || stat_peak0 != 4'(BUFFER_DEPTH) || stat_peak1 != 4'(BUFFER_DEPTH)) begin
        fail($sformatf("core clock stopped, thirteen beats on lane 0: first flags overflow %b underflow %b, %s",
                       fault_flags[1:0], fault_flags[2], $sformatf("now overflow %b underflow %b, stat_peak %0d/%0d",
                       stat_overflow, stat_underflow, stat_peak0, stat_peak1)));
      end
      $display("core clock stopped, thirteen beats on lane 0: overflow %b underflow %b stat_peak %0d/%0d",
               stat_overflow, stat_underflow, stat_peak0, stat_peak1);
      default_controller();
      lines_after_fault(TAG_QUEUE_DEPTH + 4);
      if (stat_overflow !== 2'b01 || stat_underflow !== 1'b0) begin
        fail($sformatf("lines after thirteen beats on lane 0: overflow %b underflow %b", stat_overflow,
                       stat_underflow));
      end
      forget_expected();
      reset_cycle(RESET_CYCLES);
      fault_mode = 1'b0;
      flags_expected = 1'b0;
      wait_ready();
    end
    default_controller();
  endtask

  task automatic test_faults();
    wander_on = 1'b1;
    figures_on = 1'b0;

    trailing_lane();

    // a lane that misses the last beat of a line
    for (int round = 0; round < 2; round++) begin
      set_traffic(90, 90, 10, 5);
      cycles(400);
      stop_traffic();
      flags_expected = 1'b1;
      fault_mode = 1'b1;
      drop_lane_request = round;
      set_traffic(100, 100, 0, 0);
      top_budget = 1;
      wait_fault(400, "a missed beat");
      // the lone beat sits in its buffer at least one cycle before it could have been returned, and the
      // flag follows after more than two cycles
      if (fault_seen_cycle > edges_upto(lone_capture_ps) + longint'(latency_peak) + 3) begin
        fail($sformatf("stat_underflow rose %0d cycles after the lone beat was captured, beats take up to %0d",
                       fault_seen_cycle - edges_upto(lone_capture_ps), latency_peak));
      end
      cycles(4);
      if (stat_underflow !== 1'b1 || stat_overflow !== 2'b00) begin
        fail($sformatf("after a missed beat: underflow %b overflow %b", stat_underflow, stat_overflow));
      end
      // beats dropped after the fault never reach a buffer, so none of them finds it full
      lines_after_fault(TAG_QUEUE_DEPTH + 4);
      if (stat_underflow !== 1'b1 || stat_overflow !== 2'b00) begin
        fail($sformatf("lines after a missed beat: underflow %b overflow %b", stat_underflow, stat_overflow));
      end
      forget_expected();
      reset_cycle(RESET_CYCLES);
      fault_mode = 1'b0;
      flags_expected = 1'b0;
      wait_ready();
    end
    progress("underflow");

    // read clocks a quarter faster than core_clk while lines stream back to back
    fast_clocks(2'b11);
    fast_clocks(2'b01);
    fast_clocks(2'b10);

    // a stopped core clock, with the buffers at their depth and then one beat past it on lane 0
    stopped_core_clock(1'b0);
    stopped_core_clock(1'b1);

    set_traffic(90, 90, 10, 5);
    cycles(800);
    stop_traffic();
    progress("faults");
  endtask

  task automatic run_watchdog();
    cycles(int'(watchdog_cycles));
    fail($sformatf("watchdog: the run did not finish in %0d cycles", watchdog_cycles));
  endtask

  function automatic void initialize();
    core_clk = 1'b0;
    core_clk_running = 1'b1;
    core_rst_n = 1'b1;
    rd_clk = 2'b00;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'($urandom);
    phy_valid = 2'($urandom);
    phy_dq[0] = random64();
    phy_dq[1] = random64();
    phy_ecc = 16'($urandom);
    ctl_req_ready = 1'($urandom);
    ctl_tag_valid = 1'($urandom);
    ctl_tag = 7'($urandom);
    req_valid = 1'($urandom);
    req_addr = 26'($urandom);
    req_tag = 7'($urandom);

    failed = 1'b0;
    garbage_mode = 1'b0;
    half_ps = period_ps / 2;
    // +pin_window places the window after the edge before the capturing one, as the pin timing reads literally
    for (int lane = 0; lane < 2; lane++) begin
      window_shift_ps[lane] = $test$plusargs("pin_window") ? period_ps : longint'(pick(100, 400));
    end
    slot_base_ps = START_PS + 2 * period_ps;
    edges_ready = 0;
    offset_now[0] = longint'(pick(0, 32'(period_ps / 2)));
    offset_now[1] = offset_now[0] + longint'(pick(0, 32'(period_ps * 8 / 10))) - period_ps * 4 / 10;
    offset_target = offset_now;
    offset_rate = 30;
    wander_on = 1'b0;
    wander_common_center = 0;
    wander_common_span = period_ps / 2 + 20;
    wander_common = longint'(pick(0, 200)) - 100;
    wander_common_step = 3;
    wander_lane_span = 60;
    wander_lane[0] = 0;
    wander_lane[1] = 0;
    wander_lane_step[0] = 1;
    wander_lane_step[1] = -1;
    drift_step[0] = 0;
    drift_step[1] = 0;
    drift_total[0] = 0;
    drift_total[1] = 0;
    lane_trail = 0;
    for (int i = 0; i < 1024; i++) begin
      slot_id[i] = -1;
    end
    next_slot = 0;
    junk_on = 1'b1;

    judging = 1'b0;
    reset_low = 1'b0;
    grace_done = 1'b0;
    awaiting_ready = 1'b0;
    reset_fall_ps = 0;
    reset_rise_ps = 0;
    ready_cycle = 0;
    epoch = 0;
    first_capture_ps[0] = NEVER;
    first_capture_ps[1] = NEVER;
    lone_capture_ps = NEVER;

    top_enable = 1'b0;
    top_rate = 0;
    top_budget = -1;
    top_pending = 1'b0;
    top_addr = '0;
    top_tag = '0;
    release_all_tags();
    first_request_cycle = -1;

    queue_model.delete();
    ctl_valid_seen = 1'b0;
    forward_wait = 0;

    ctl_wait.delete();
    ctl_order.delete();
    post_queue.delete();
    last_post_cycle = -1;
    plan_index = 0;
    post_index = 0;
    default_controller();
    override_posts = 0;
    lost_lines = 0;
    posted_peak = 0;
    stray_request = 1'b0;
    stray_lanes = 2'b11;
    drop_lane_request = -1;

    error_script.delete();
    stuck_remaining = 0;
    stuck_lane = 0;
    stuck_bit = 0;
    stuck_value = 1'b0;

    expected.delete();
    stat_events.delete();
    for (int kind = 0; kind < STAT_KINDS; kind++) begin
      stat_pulses[kind] = 0;
    end
    latency_peak = 0;
    eb_peak = 0;
    peak_last[0] = 0;
    peak_last[1] = 0;
    beats_checked = 0;
    lines_checked = 0;
    fault_mode = 1'b0;
    flags_expected = 1'b0;
    fault_seen_cycle = -1;
    fault_flags = '0;
    figures_on = 1'b1;
    idle_cycles = 0;
    scan_phase = 1'b0;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.937;
    end
    period_ps = longint'(period_ns * 1000.0);
    void'($urandom(seed));
    initialize();
    watchdog_cycles = 200000;
    extend_edges(START_PS + 12 * period_ps);
    $display("svu_chan_tb: test %s, seed %0d, core_clk %0d ps, lane offsets %0d/%0d ps, window shifts %0d/%0d ps",
             test_name, seed, period_ps, offset_now[0], offset_now[1], window_shift_ps[0], window_shift_ps[1]);

    fork
      run_core_clock();
      run_read_clock(0);
      run_read_clock(1);
      run_lane(0);
      run_lane(1);
      run_cycles();
      run_watchdog();
    join_none

    // random inputs, then the first reset
    cycles(20);
    reset_assert();
    judging = 1'b1;
    cycles(RESET_GRACE + 2);
    reset_release(reset_fall_ps + (longint'(RESET_CYCLES) + longint'(pick(0, 40))) * period_ps);
    wait_ready();

    case (test_name)
      "workload": test_workload();
      "offsets": test_offsets();
      "tags": test_tags();
      "ecc": test_ecc();
      "resets": test_resets();
      "queue": test_queue();
      "garbage": test_garbage();
      "faults": test_faults();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (figures_on) begin
      print_figures();
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
