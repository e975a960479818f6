`timescale 1ns/1ps

// the probes of a run meet here, and the last one to finish prints the run's figure
package svu_wander_probe_pkg;
  int probes_open;
  int latency_peak = -1;
  string peak_channel;
  longint beats;
endpackage

module svu_wander_probe #(
  parameter int LATENCY_LIMIT = 12,
  parameter int REPORTS = 4
) (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       rd_clk0,
  input logic       rd_clk1,
  input logic       phy0_valid,
  input logic       phy1_valid,
  input logic       ret_valid,
  input logic [1:0] stat_overflow,
  input logic       stat_underflow
);

  typedef enum int {
    FAULT_LATE,
    FAULT_OVERDUE,
    FAULT_EARLY,
    FAULT_UNKNOWN,
    FAULT_BUFFER
  } fault_e;

  string channel;
  longint captures [2][$];
  longint launch_ps;
  longint period_ps;
  bit launched;
  bit armed;
  bit overdue_reported;
  bit buffer_reported;
  int latency_peak;
  longint beats;
  int faults [5];

  // $realtime read inside the cast comes back in whole nanoseconds under Verilator
  function automatic longint now_ps();
    realtime value;
    value = $realtime;
    return longint'(value * 1000.0);
  endfunction

  function automatic void fault(fault_e kind, string message);
    faults[kind]++;
    if (faults[kind] <= REPORTS) begin
      $error("wander probe %s: %s", channel, message);
    end
  endfunction

  function automatic void flush();
    captures[0].delete();
    captures[1].delete();
    overdue_reported = 1'b0;
  endfunction

  initial begin
    channel = $sformatf("%m");
    svu_wander_probe_pkg::probes_open++;
  end

  // captures
  always @(posedge rd_clk0) begin
    if (core_rst_n === 1'b1 && phy0_valid === 1'b1) begin
      captures[0].push_back(now_ps());
    end
  end

  always @(posedge rd_clk1) begin
    if (core_rst_n === 1'b1 && phy1_valid === 1'b1) begin
      captures[1].push_back(now_ps());
    end
  end

  // launching edges
  always @(posedge core_clk) begin
    if (launched) begin
      period_ps = now_ps() - launch_ps;
    end
    launch_ps = now_ps();
    launched = 1'b1;
  end

  // returns, sampled on the falling edge so that no zero-delay race with the launching flops can move them
  always @(negedge core_clk) begin
    longint capture;
    longint waited;
    bit pending;

    if (core_rst_n !== 1'b1) begin
      armed = armed || core_rst_n === 1'b0;
      flush();
    end else if (armed && period_ps > 0) begin
      // oldest beat on both lanes
      pending = captures[0].size() > 0 && captures[1].size() > 0;
      capture = 0;
      waited = 0;
      if (pending) begin
        capture = (captures[0][0] > captures[1][0]) ? captures[0][0] : captures[1][0];
        pending = capture < launch_ps;
        waited = (launch_ps - capture + period_ps - 1) / period_ps;
      end

      // return beat
      if ($isunknown(ret_valid)) begin
        fault(FAULT_UNKNOWN, $sformatf("ret_valid unknown at the edge of %0d ps", launch_ps));
      end else if (ret_valid) begin
        if (!pending) begin
          fault(FAULT_EARLY, $sformatf("ret_valid at the edge of %0d ps with no beat captured on both lanes before it",
                                       launch_ps));
        end else begin
          void'(captures[0].pop_front());
          void'(captures[1].pop_front());
          beats++;
          latency_peak = (int'(waited) > latency_peak) ? int'(waited) : latency_peak;
          if (waited > LATENCY_LIMIT) begin
            fault(FAULT_LATE, $sformatf("beat captured at %0d ps took %0d core cycles to ret_valid", capture, waited));
          end
          overdue_reported = 1'b0;
        end
      end else if (pending && waited >= LATENCY_LIMIT && !overdue_reported) begin
        overdue_reported = 1'b1;
        fault(FAULT_OVERDUE, $sformatf("beat captured at %0d ps not at ret_valid within %0d core cycles", capture,
                                       LATENCY_LIMIT));
      end

      // buffer flags
      if ((stat_overflow !== 2'b00 || stat_underflow !== 1'b0) && !buffer_reported) begin
        buffer_reported = 1'b1;
        fault(FAULT_BUFFER, $sformatf("stat_overflow %b stat_underflow %b", stat_overflow, stat_underflow));
      end
    end
  end

  // summary and figure
  final begin
    $display("wander probe %s: %0d beats, latency peak %0d core cycles; %0d over %0d, %0d overdue, %0d early, %0d unknown",
             channel, beats, latency_peak, faults[FAULT_LATE], LATENCY_LIMIT, faults[FAULT_OVERDUE],
             faults[FAULT_EARLY], faults[FAULT_UNKNOWN]);
    if (captures[0].size() > 0 || captures[1].size() > 0) begin
      $error("wander probe %s: %0d and %0d beats captured on lanes 0 and 1 never reached ret_valid", channel,
             captures[0].size(), captures[1].size());
    end
    if (beats == 0) begin
      $error("wander probe %s: no beat reached ret_valid, so no latency was measured", channel);
    end

    svu_wander_probe_pkg::beats += beats;
    if (beats > 0 && latency_peak > svu_wander_probe_pkg::latency_peak) begin
      svu_wander_probe_pkg::latency_peak = latency_peak;
      svu_wander_probe_pkg::peak_channel = channel;
    end
    svu_wander_probe_pkg::probes_open--;
    if (svu_wander_probe_pkg::probes_open == 0 && svu_wander_probe_pkg::beats > 0) begin
      $display("wander probe: latency peak %0d core cycles at %s, %0d beats in all", svu_wander_probe_pkg::latency_peak,
               svu_wander_probe_pkg::peak_channel, svu_wander_probe_pkg::beats);
      $display("FIGURE wander_latency_cycles %0d", svu_wander_probe_pkg::latency_peak);
    end
  end

endmodule

bind svu_chan svu_wander_probe u_wander_probe (.*);
