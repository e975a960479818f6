module svu_desc_copy
  import svu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        apb_rst,

  input  desc_t [3:0] region_desc,
  output logic [3:0]  region_enable,
  output desc_t [3:0] desc,
  output logic [3:0]  cache_clear,

  input  logic [3:0]  region_busy,
  input  logic        job_valid,
  input  logic        job_ready,
  input  logic [1:0]  job_region,
  input  logic        job_done,
  input  logic [1:0]  job_done_region,
  input  logic [3:0]  ptr_pending
);

  // 16 queued ars of 256 one-beat jobs bound the jobs in flight of a region
  localparam int COUNT_WIDTH = 13;
  localparam logic [3:0] PITCH_MIN = 4'd6;

  logic [3:0] enable_apb;

  // enable synchronizers
  for (genvar n = 0; n < NUM_REGIONS; n++) begin : g_enable
    assign enable_apb[n] = region_desc[n].valid;
  end

  // the apb reset also clears the synchronized enables, so that the core sees every region
  // disabled within a few core cycles rather than at the next apb_clk edge
  svu_sync2 #(
    .WIDTH(4)
  ) u_enable_sync (
    .clk(clk),
    .rst(rst | apb_rst),
    .d(enable_apb),
    .q(region_enable)
  );

  for (genvar n = 0; n < NUM_REGIONS; n++) begin : g_region
    logic [COUNT_WIDTH-1:0] jobs_in_flight;
    logic                   job_started;
    logic                   job_finished;
    logic                   take_copy;
    logic                   copy_clk;

    // work in flight
    assign job_started = job_valid & job_ready & (job_region == 2'(n));
    assign job_finished = job_done & (job_done_region == 2'(n));
    assign take_copy = region_enable[n] & ~desc[n].valid & (jobs_in_flight == '0) & ~region_busy[n] & ~ptr_pending[n];

    always_ff @(posedge clk) begin
      if (rst) begin
        jobs_in_flight <= '0;
      end else if (job_started & ~job_finished) begin
        jobs_in_flight <= jobs_in_flight + 1'b1;
      end else if (~job_started & job_finished) begin
        jobs_in_flight <= jobs_in_flight - 1'b1;
      end
    end

    // copy
    always_ff @(posedge clk) begin
      if (rst) begin
        cache_clear[n] <= 1'b0;
        desc[n].valid <= 1'b0;
      end else begin
        cache_clear[n] <= take_copy;
        if (~region_enable[n]) begin
          desc[n].valid <= 1'b0;
        end else if (take_copy) begin
          desc[n].valid <= 1'b1;
        end
      end
    end

    // fields without reset, held for the work in flight
    svu_clk_gate u_copy_gate (
      .clk         (clk),
      .enable      (take_copy),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      desc[n].gather <= region_desc[n].gather;
      desc[n].pitch_log2 <= (region_desc[n].pitch_log2 < PITCH_MIN) ? PITCH_MIN : region_desc[n].pitch_log2;
      desc[n].num_rows <= region_desc[n].num_rows;
      desc[n].num_cols <= region_desc[n].num_cols;
      desc[n].ptr_base <= region_desc[n].ptr_base;
      desc[n].idx_base <= region_desc[n].idx_base;
      desc[n].val_base <= region_desc[n].val_base;
      desc[n].x_base <= region_desc[n].x_base;
    end
  end

endmodule
