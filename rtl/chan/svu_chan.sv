module svu_chan #(
  parameter int BUFFER_DEPTH = 12
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rd_clk0,
  input  logic         rd_clk1,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         phy0_valid,
  input  logic [63:0]  phy0_dq,
  input  logic [7:0]   phy0_ecc,
  input  logic         phy1_valid,
  input  logic [63:0]  phy1_dq,
  input  logic [7:0]   phy1_ecc,
  output logic         ctl_req_valid,
  input  logic         ctl_req_ready,
  output logic [25:0]  ctl_req_addr,
  output logic [6:0]   ctl_req_tag,
  input  logic         ctl_tag_valid,
  input  logic [6:0]   ctl_tag,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [25:0]  req_addr,
  input  logic [6:0]   req_tag,
  output logic         ret_valid,
  output logic [6:0]   ret_tag,
  output logic [1:0]   ret_beat,
  output logic [127:0] ret_data,
  output logic         ret_poison,
  output logic [1:0]   stat_overflow,
  output logic         stat_underflow,
  output logic [3:0]   stat_peak0,
  output logic [3:0]   stat_peak1,
  output logic [1:0]   stat_corr,
  output logic [1:0]   stat_uncorr,
  output logic         stat_untagged,
  output logic         stat_tag_lost
);

  logic                                 clk;
  logic                                 rst;
  logic [1:0]                           rd_clk;
  logic [1:0]                           rd_root;
  logic [1:0]                           rd_rst;
  logic [1:0]                           phy_valid;
  logic [1:0][63:0]                     phy_dq;
  logic [1:0][7:0]                      phy_ecc;
  logic                                 enable;
  logic                                 started;
  logic                                 active;
  logic [1:0]                           write_open;
  logic [1:0][4:0]                      write_gray;
  logic [1:0][BUFFER_DEPTH-1:0][71:0]   entries;
  logic [1:0]                           write_overflow;
  logic [1:0][3:0]                      write_peak_gray;
  logic [1:0][4:0]                      read_gray;
  logic [1:0]                           opened;
  logic [1:0]                           empty;
  logic [1:0][71:0]                     words;
  logic [1:0][3:0]                      peak;
  logic                                 pop;
  logic                                 pop_valid;
  logic [1:0][71:0]                     pop_words;
  logic                                 check_valid;
  logic [127:0]                         check_data;
  logic                                 check_poison;

  // chains are stitched in the scan insertion step
  assign scan_out = '0;

  // clock roots and resets
  svu_clk_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk)
  );

  svu_rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  assign rd_clk = {rd_clk1, rd_clk0};

  for (genvar l = 0; l < 2; l++) begin : g_rd_root
    svu_clk_mux u_rd_clk_mux (
      .clk_func  (rd_clk[l]),
      .clk_scan  (scan_clk),
      .test_mode (test_mode),
      .clk       (rd_root[l])
    );

    svu_rst_sync u_rd_rst_sync (
      .clk       (rd_root[l]),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .rst       (rd_rst[l])
    );
  end

  // lanes
  assign phy_valid = {phy1_valid, phy0_valid};
  assign phy_dq = {phy1_dq, phy0_dq};
  assign phy_ecc = {phy1_ecc, phy0_ecc};

  for (genvar l = 0; l < 2; l++) begin : g_lane
    svu_chan_lane_write #(
      .DEPTH (BUFFER_DEPTH)
    ) u_write (
      .clk        (rd_root[l]),
      .rst        (rd_rst[l]),
      .scan_en    (scan_en),
      .enable     (enable),
      .phy_valid  (phy_valid[l]),
      .phy_dq     (phy_dq[l]),
      .phy_ecc    (phy_ecc[l]),
      .read_gray  (read_gray[l]),
      .open       (write_open[l]),
      .write_gray (write_gray[l]),
      .entries    (entries[l]),
      .overflow   (write_overflow[l]),
      .peak_gray  (write_peak_gray[l])
    );

    svu_chan_lane_read #(
      .DEPTH (BUFFER_DEPTH)
    ) u_read (
      .clk             (clk),
      .rst             (rst),
      .write_gray      (write_gray[l]),
      .entries         (entries[l]),
      .write_open      (write_open[l]),
      .write_overflow  (write_overflow[l]),
      .write_peak_gray (write_peak_gray[l]),
      .pop             (pop),
      .empty           (empty[l]),
      .word            (words[l]),
      .read_gray       (read_gray[l]),
      .opened          (opened[l]),
      .overflow        (stat_overflow[l]),
      .peak            (peak[l])
    );
  end

  assign stat_peak0 = peak[0];
  assign stat_peak1 = peak[1];

  // start-up and faults
  svu_chan_control u_control (
    .clk       (clk),
    .rst       (rst),
    .opened    (opened),
    .overflow  (stat_overflow),
    .underflow (stat_underflow),
    .enable    (enable),
    .started   (started),
    .active    (active)
  );

  // return path
  svu_chan_deskew u_deskew (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .active    (active),
    .empty     (empty),
    .words     (words),
    .pop       (pop),
    .pop_valid (pop_valid),
    .pop_words (pop_words),
    .underflow (stat_underflow)
  );

  svu_chan_check u_check (
    .clk           (clk),
    .rst           (rst),
    .active        (active),
    .pop_valid     (pop_valid),
    .pop_words     (pop_words),
    .check_valid   (check_valid),
    .check_data    (check_data),
    .check_poison  (check_poison),
    .corrected     (stat_corr),
    .uncorrectable (stat_uncorr)
  );

  svu_chan_tag_match u_tag_match (
    .clk           (clk),
    .rst           (rst),
    .active        (active),
    .ctl_tag_valid (ctl_tag_valid),
    .ctl_tag       (ctl_tag),
    .check_valid   (check_valid),
    .check_data    (check_data),
    .check_poison  (check_poison),
    .ret_valid     (ret_valid),
    .ret_tag       (ret_tag),
    .ret_beat      (ret_beat),
    .ret_data      (ret_data),
    .ret_poison    (ret_poison),
    .untagged      (stat_untagged),
    .tag_lost      (stat_tag_lost)
  );

  // request path
  svu_chan_request u_request (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .started       (started),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_tag       (req_tag),
    .ctl_req_valid (ctl_req_valid),
    .ctl_req_ready (ctl_req_ready),
    .ctl_req_addr  (ctl_req_addr),
    .ctl_req_tag   (ctl_req_tag)
  );

endmodule
