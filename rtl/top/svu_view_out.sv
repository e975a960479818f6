module svu_view_out
  import svu_view_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         job_valid,
  output logic         job_ready,
  input  job_t         job,

  input  logic         dense_valid,
  output logic         dense_ready,
  input  beat_t        dense,

  input  logic         gather_valid,
  output logic         gather_ready,
  input  beat_t        gather,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic         beat_err,

  output logic         job_done,
  output logic [1:0]   job_done_region
);

  // jobs in R beat order, the head job held in registers
  logic [4:0] job_count;
  logic       queued_valid;
  job_t       queued;
  logic       head_valid;
  source_e    head_source;
  logic       head_err;
  logic [1:0] head_region;
  logic       head_load;
  logic       head_pop;

  svu_view_fifo #(
    .WIDTH($bits(job_t)),
    .DEPTH(16)
  ) u_jobs (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(job_valid && job_ready),
    .push_data(job),
    .count(job_count),
    .pop_valid(queued_valid),
    .pop(head_load),
    .pop_data(queued)
  );

  assign job_ready = (job_count != 5'd16);
  assign head_load = queued_valid && (!head_valid || head_pop);

  // zero beats left after the current one of a zero job
  logic [8:0] zero_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (!head_valid || head_pop) begin
      head_valid <= queued_valid;
    end
  end

  // next beat from the source of the head job
  logic       available;
  beat_t      next;
  logic       load;
  logic       take;
  logic       beat_last;
  logic [1:0] beat_region;
  logic       beat_clk;

  always_comb begin
    available = 1'b0;
    next.last = (zero_left == '0);
    next.err = head_err;
    next.data = '0;
    case (head_source)
      SOURCE_DENSE: begin
        available = dense_valid;
        next = dense;
      end
      SOURCE_GATHER: begin
        available = gather_valid;
        next = gather;
      end
      default: begin
        available = 1'b1;
      end
    endcase
  end

  assign load = !beat_valid || beat_ready;
  assign take = head_valid && available && load;
  assign dense_ready = take && (head_source == SOURCE_DENSE);
  assign gather_ready = take && (head_source == SOURCE_GATHER);
  assign head_pop = take && next.last;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_source <= queued.source;
      head_err <= queued.err;
      head_region <= queued.region;
      zero_left <= queued.num_beats - 9'd1;
    end else if (take && (head_source == SOURCE_ZERO)) begin
      zero_left <= zero_left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      job_done <= 1'b0;
    end else begin
      if (load) begin
        beat_valid <= take;
      end
      job_done <= beat_valid && beat_ready && beat_last;
    end
  end

  svu_clk_gate u_beat_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= next.data;
    beat_err <= next.err;
    beat_last <= next.last;
    beat_region <= head_region;
  end

  always_ff @(posedge clk) begin
    job_done_region <= beat_region;
  end

endmodule
