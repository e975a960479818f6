module svu_top
  import svu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [5:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [5:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         ch0_rd_clk0,
  input  logic         ch0_rd_clk1,
  input  logic         ch0_phy0_valid,
  input  logic [63:0]  ch0_phy0_dq,
  input  logic [7:0]   ch0_phy0_ecc,
  input  logic         ch0_phy1_valid,
  input  logic [63:0]  ch0_phy1_dq,
  input  logic [7:0]   ch0_phy1_ecc,
  output logic         ch0_ctl_req_valid,
  input  logic         ch0_ctl_req_ready,
  output logic [25:0]  ch0_ctl_req_addr,
  output logic [6:0]   ch0_ctl_req_tag,
  input  logic         ch0_ctl_tag_valid,
  input  logic [6:0]   ch0_ctl_tag,

  input  logic         ch1_rd_clk0,
  input  logic         ch1_rd_clk1,
  input  logic         ch1_phy0_valid,
  input  logic [63:0]  ch1_phy0_dq,
  input  logic [7:0]   ch1_phy0_ecc,
  input  logic         ch1_phy1_valid,
  input  logic [63:0]  ch1_phy1_dq,
  input  logic [7:0]   ch1_phy1_ecc,
  output logic         ch1_ctl_req_valid,
  input  logic         ch1_ctl_req_ready,
  output logic [25:0]  ch1_ctl_req_addr,
  output logic [6:0]   ch1_ctl_req_tag,
  input  logic         ch1_ctl_tag_valid,
  input  logic [6:0]   ch1_ctl_tag,

  input  logic         ch2_rd_clk0,
  input  logic         ch2_rd_clk1,
  input  logic         ch2_phy0_valid,
  input  logic [63:0]  ch2_phy0_dq,
  input  logic [7:0]   ch2_phy0_ecc,
  input  logic         ch2_phy1_valid,
  input  logic [63:0]  ch2_phy1_dq,
  input  logic [7:0]   ch2_phy1_ecc,
  output logic         ch2_ctl_req_valid,
  input  logic         ch2_ctl_req_ready,
  output logic [25:0]  ch2_ctl_req_addr,
  output logic [6:0]   ch2_ctl_req_tag,
  input  logic         ch2_ctl_tag_valid,
  input  logic [6:0]   ch2_ctl_tag,

  input  logic         ch3_rd_clk0,
  input  logic         ch3_rd_clk1,
  input  logic         ch3_phy0_valid,
  input  logic [63:0]  ch3_phy0_dq,
  input  logic [7:0]   ch3_phy0_ecc,
  input  logic         ch3_phy1_valid,
  input  logic [63:0]  ch3_phy1_dq,
  input  logic [7:0]   ch3_phy1_ecc,
  output logic         ch3_ctl_req_valid,
  input  logic         ch3_ctl_req_ready,
  output logic [25:0]  ch3_ctl_req_addr,
  output logic [6:0]   ch3_ctl_req_tag,
  input  logic         ch3_ctl_tag_valid,
  input  logic [6:0]   ch3_ctl_tag
);

  logic core_clk_root;
  logic apb_clk_root;
  logic core_rst;
  logic apb_rst;
  logic apb_rst_core;

  logic        core_up;
  logic        core_ready;
  logic        core_req;
  logic [4:0]  core_addr;
  logic        core_ack;
  logic [31:0] core_data;

  logic        ar_valid;
  logic        ar_ready;
  logic [39:5] ar_addr;
  logic [7:0]  ar_len;
  logic        ar_unsupported;

  desc_t [3:0] region_desc;
  desc_t [3:0] desc;
  logic [3:0]  region_enable;
  logic [3:0]  region_busy;
  logic [3:0]  cache_clear;
  logic [3:0]  ptr_pending;
  logic [3:0]       copy_valid;
  logic [3:0]       copy_gather;
  logic [3:0][3:0]  copy_pitch;
  logic [3:0][23:0] copy_num_rows;

  logic        job_valid;
  logic        job_ready;
  row_job_t    job;
  logic        job_first;
  logic        job_done;
  logic [1:0]  job_done_region;

  logic        work_valid;
  logic        work_ready;
  work_t       work;
  logic        dense_done;
  logic        dense_stopped;
  logic        slot_alloc_valid;
  logic [6:0]  slot_alloc;
  logic [127:0] slot_free;
  logic        x_valid;
  logic        x_ready;
  x_req_t      x;

  logic [3:0][6:0]   tt_tag;
  tag_entry_t [3:0]  tt_entry;
  logic [3:0]        tag_done_valid;
  logic [3:0][6:0]   tag_done;
  logic [3:0]        ptr_beat_valid;
  logic [3:0][5:0]   ptr_beat_line;
  logic [3:0][1:0]   ptr_beat_index;
  logic [3:0][127:0] ptr_beat_data;
  logic [3:0]        ptr_beat_poison;

  logic [127:0][3:0][2:0] fill_count;
  logic [127:0][3:0]      fill_poison;
  logic [7:0]             bank_ren;
  logic [7:0][6:0]        bank_raddr;
  logic [7:0][63:0]       bank_rdata;

  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_err;

  logic [3:0]        chan_req_valid;
  logic [3:0]        chan_req_ready;
  logic [3:0][25:0]  chan_req_addr;
  logic [3:0][6:0]   chan_req_tag;
  logic [3:0]        chan_ret_valid;
  logic [3:0][6:0]   chan_ret_tag;
  logic [3:0][1:0]   chan_ret_beat;
  logic [3:0][127:0] chan_ret_data;
  logic [3:0]        chan_ret_poison;

  logic [3:0][1:0] stat_overflow;
  logic [3:0]      stat_underflow;
  logic [3:0][3:0] stat_peak0;
  logic [3:0][3:0] stat_peak1;
  logic [3:0][1:0] stat_corr;
  logic [3:0][1:0] stat_uncorr;
  logic [3:0]      stat_untagged;
  logic [3:0]      stat_tag_lost;

  // clock roots and resets
  svu_clk_mux u_core_clk_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk(core_clk_root)
  );

  svu_clk_mux u_apb_clk_mux (
    .clk_func(apb_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk(apb_clk_root)
  );

  svu_rst_sync u_core_rst_sync (
    .clk(core_clk_root),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  svu_rst_sync u_apb_rst_sync (
    .clk(apb_clk_root),
    .rst_n(apb_rst_n),
    .test_mode(test_mode),
    .rst(apb_rst)
  );

  // apb_rst_n seen on core_clk, so that the core drops every enable within a few core cycles
  svu_rst_sync u_apb_rst_core_sync (
    .clk(core_clk_root),
    .rst_n(apb_rst_n),
    .test_mode(test_mode),
    .rst(apb_rst_core)
  );

  // top scan chains are stitched in the netlist
  assign scan_out[7:0] = '0;

  // partitions
  svu_chan u_chan0 (
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_n),
    .rd_clk0(ch0_rd_clk0),
    .rd_clk1(ch0_rd_clk1),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[8+:2]),
    .scan_out(scan_out[8+:2]),
    .phy0_valid(ch0_phy0_valid),
    .phy0_dq(ch0_phy0_dq),
    .phy0_ecc(ch0_phy0_ecc),
    .phy1_valid(ch0_phy1_valid),
    .phy1_dq(ch0_phy1_dq),
    .phy1_ecc(ch0_phy1_ecc),
    .ctl_req_valid(ch0_ctl_req_valid),
    .ctl_req_ready(ch0_ctl_req_ready),
    .ctl_req_addr(ch0_ctl_req_addr),
    .ctl_req_tag(ch0_ctl_req_tag),
    .ctl_tag_valid(ch0_ctl_tag_valid),
    .ctl_tag(ch0_ctl_tag),
    .req_valid(chan_req_valid[0]),
    .req_ready(chan_req_ready[0]),
    .req_addr(chan_req_addr[0]),
    .req_tag(chan_req_tag[0]),
    .ret_valid(chan_ret_valid[0]),
    .ret_tag(chan_ret_tag[0]),
    .ret_beat(chan_ret_beat[0]),
    .ret_data(chan_ret_data[0]),
    .ret_poison(chan_ret_poison[0]),
    .stat_overflow(stat_overflow[0]),
    .stat_underflow(stat_underflow[0]),
    .stat_peak0(stat_peak0[0]),
    .stat_peak1(stat_peak1[0]),
    .stat_corr(stat_corr[0]),
    .stat_uncorr(stat_uncorr[0]),
    .stat_untagged(stat_untagged[0]),
    .stat_tag_lost(stat_tag_lost[0])
  );

  svu_chan u_chan1 (
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_n),
    .rd_clk0(ch1_rd_clk0),
    .rd_clk1(ch1_rd_clk1),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[10+:2]),
    .scan_out(scan_out[10+:2]),
    .phy0_valid(ch1_phy0_valid),
    .phy0_dq(ch1_phy0_dq),
    .phy0_ecc(ch1_phy0_ecc),
    .phy1_valid(ch1_phy1_valid),
    .phy1_dq(ch1_phy1_dq),
    .phy1_ecc(ch1_phy1_ecc),
    .ctl_req_valid(ch1_ctl_req_valid),
    .ctl_req_ready(ch1_ctl_req_ready),
    .ctl_req_addr(ch1_ctl_req_addr),
    .ctl_req_tag(ch1_ctl_req_tag),
    .ctl_tag_valid(ch1_ctl_tag_valid),
    .ctl_tag(ch1_ctl_tag),
    .req_valid(chan_req_valid[1]),
    .req_ready(chan_req_ready[1]),
    .req_addr(chan_req_addr[1]),
    .req_tag(chan_req_tag[1]),
    .ret_valid(chan_ret_valid[1]),
    .ret_tag(chan_ret_tag[1]),
    .ret_beat(chan_ret_beat[1]),
    .ret_data(chan_ret_data[1]),
    .ret_poison(chan_ret_poison[1]),
    .stat_overflow(stat_overflow[1]),
    .stat_underflow(stat_underflow[1]),
    .stat_peak0(stat_peak0[1]),
    .stat_peak1(stat_peak1[1]),
    .stat_corr(stat_corr[1]),
    .stat_uncorr(stat_uncorr[1]),
    .stat_untagged(stat_untagged[1]),
    .stat_tag_lost(stat_tag_lost[1])
  );

  svu_chan u_chan2 (
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_n),
    .rd_clk0(ch2_rd_clk0),
    .rd_clk1(ch2_rd_clk1),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[12+:2]),
    .scan_out(scan_out[12+:2]),
    .phy0_valid(ch2_phy0_valid),
    .phy0_dq(ch2_phy0_dq),
    .phy0_ecc(ch2_phy0_ecc),
    .phy1_valid(ch2_phy1_valid),
    .phy1_dq(ch2_phy1_dq),
    .phy1_ecc(ch2_phy1_ecc),
    .ctl_req_valid(ch2_ctl_req_valid),
    .ctl_req_ready(ch2_ctl_req_ready),
    .ctl_req_addr(ch2_ctl_req_addr),
    .ctl_req_tag(ch2_ctl_req_tag),
    .ctl_tag_valid(ch2_ctl_tag_valid),
    .ctl_tag(ch2_ctl_tag),
    .req_valid(chan_req_valid[2]),
    .req_ready(chan_req_ready[2]),
    .req_addr(chan_req_addr[2]),
    .req_tag(chan_req_tag[2]),
    .ret_valid(chan_ret_valid[2]),
    .ret_tag(chan_ret_tag[2]),
    .ret_beat(chan_ret_beat[2]),
    .ret_data(chan_ret_data[2]),
    .ret_poison(chan_ret_poison[2]),
    .stat_overflow(stat_overflow[2]),
    .stat_underflow(stat_underflow[2]),
    .stat_peak0(stat_peak0[2]),
    .stat_peak1(stat_peak1[2]),
    .stat_corr(stat_corr[2]),
    .stat_uncorr(stat_uncorr[2]),
    .stat_untagged(stat_untagged[2]),
    .stat_tag_lost(stat_tag_lost[2])
  );

  svu_chan u_chan3 (
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_n),
    .rd_clk0(ch3_rd_clk0),
    .rd_clk1(ch3_rd_clk1),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[14+:2]),
    .scan_out(scan_out[14+:2]),
    .phy0_valid(ch3_phy0_valid),
    .phy0_dq(ch3_phy0_dq),
    .phy0_ecc(ch3_phy0_ecc),
    .phy1_valid(ch3_phy1_valid),
    .phy1_dq(ch3_phy1_dq),
    .phy1_ecc(ch3_phy1_ecc),
    .ctl_req_valid(ch3_ctl_req_valid),
    .ctl_req_ready(ch3_ctl_req_ready),
    .ctl_req_addr(ch3_ctl_req_addr),
    .ctl_req_tag(ch3_ctl_req_tag),
    .ctl_tag_valid(ch3_ctl_tag_valid),
    .ctl_tag(ch3_ctl_tag),
    .req_valid(chan_req_valid[3]),
    .req_ready(chan_req_ready[3]),
    .req_addr(chan_req_addr[3]),
    .req_tag(chan_req_tag[3]),
    .ret_valid(chan_ret_valid[3]),
    .ret_tag(chan_ret_tag[3]),
    .ret_beat(chan_ret_beat[3]),
    .ret_data(chan_ret_data[3]),
    .ret_poison(chan_ret_poison[3]),
    .stat_overflow(stat_overflow[3]),
    .stat_underflow(stat_underflow[3]),
    .stat_peak0(stat_peak0[3]),
    .stat_peak1(stat_peak1[3]),
    .stat_corr(stat_corr[3]),
    .stat_uncorr(stat_uncorr[3]),
    .stat_untagged(stat_untagged[3]),
    .stat_tag_lost(stat_tag_lost[3])
  );

  // host side
  svu_axi_sub u_axi (
    .clk(core_clk_root),
    .rst(core_rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .ar_valid(ar_valid),
    .ar_ready(ar_ready),
    .ar_addr(ar_addr),
    .ar_len(ar_len),
    .ar_unsupported(ar_unsupported),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_err(beat_err)
  );

  for (genvar n = 0; n < NUM_REGIONS; n++) begin : g_copy
    assign copy_valid[n] = desc[n].valid;
    assign copy_gather[n] = desc[n].gather;
    assign copy_pitch[n] = desc[n].pitch_log2;
    assign copy_num_rows[n] = desc[n].num_rows;
  end

  svu_splitter u_split (
    .clk(core_clk_root),
    .rst(core_rst),
    .scan_en(scan_en),
    .ar_valid(ar_valid),
    .ar_ready(ar_ready),
    .ar_addr(ar_addr),
    .ar_len(ar_len),
    .ar_unsupported(ar_unsupported),
    .region_enable(region_enable),
    .copy_valid(copy_valid),
    .copy_gather(copy_gather),
    .copy_pitch(copy_pitch),
    .copy_num_rows(copy_num_rows),
    .region_busy(region_busy),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job(job),
    .job_first(job_first)
  );

  // registers
  svu_regfile u_regs (
    .clk(apb_clk_root),
    .rst(apb_rst),
    .scan_en(scan_en),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .region_desc(region_desc),
    .core_req(core_req),
    .core_addr(core_addr),
    .core_ack(core_ack),
    .core_data(core_data),
    .core_up(core_up)
  );

  svu_core_regs u_core_regs (
    .clk(core_clk_root),
    .rst(core_rst),
    .scan_en(scan_en),
    .stat_overflow(stat_overflow),
    .stat_underflow(stat_underflow),
    .stat_peak0(stat_peak0),
    .stat_peak1(stat_peak1),
    .stat_corr(stat_corr),
    .stat_uncorr(stat_uncorr),
    .stat_untagged(stat_untagged),
    .stat_tag_lost(stat_tag_lost),
    .core_up(core_up),
    .core_ready(core_ready),
    .reg_req(core_req),
    .reg_addr(core_addr),
    .reg_ack(core_ack),
    .reg_data(core_data)
  );

  svu_desc_copy u_desc (
    .clk(core_clk_root),
    .rst(core_rst),
    .scan_en(scan_en),
    .apb_rst(apb_rst_core),
    .region_desc(region_desc),
    .region_enable(region_enable),
    .desc(desc),
    .cache_clear(cache_clear),
    .region_busy(region_busy),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_region(job.region),
    .job_done(job_done),
    .job_done_region(job_done_region),
    .ptr_pending(ptr_pending)
  );

  // request, return and view
  svu_request u_request (
    .clk(core_clk_root),
    .rst(core_rst),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job(job),
    .job_first(job_first),
    .desc(desc),
    .cache_clear(cache_clear),
    .ptr_pending(ptr_pending),
    .work_valid(work_valid),
    .work_ready(work_ready),
    .work(work),
    .dense_done(dense_done),
    .dense_stopped(dense_stopped),
    .slot_alloc_valid(slot_alloc_valid),
    .slot_alloc(slot_alloc),
    .slot_free(slot_free),
    .x_valid(x_valid),
    .x_ready(x_ready),
    .x(x),
    .tt_tag(tt_tag),
    .tt_entry(tt_entry),
    .tag_done_valid(tag_done_valid),
    .tag_done(tag_done),
    .ptr_beat_valid(ptr_beat_valid),
    .ptr_beat_line(ptr_beat_line),
    .ptr_beat_index(ptr_beat_index),
    .ptr_beat_data(ptr_beat_data),
    .ptr_beat_poison(ptr_beat_poison),
    .req_valid(chan_req_valid),
    .req_ready(chan_req_ready),
    .req_addr(chan_req_addr),
    .req_tag(chan_req_tag)
  );

  svu_reassembly u_reasm (
    .clk(core_clk_root),
    .rst(core_rst),
    .scan_en(scan_en),
    .ret_valid(chan_ret_valid),
    .ret_tag(chan_ret_tag),
    .ret_beat(chan_ret_beat),
    .ret_data(chan_ret_data),
    .ret_poison(chan_ret_poison),
    .tt_tag(tt_tag),
    .tt_entry(tt_entry),
    .tag_done_valid(tag_done_valid),
    .tag_done(tag_done),
    .ptr_beat_valid(ptr_beat_valid),
    .ptr_beat_line(ptr_beat_line),
    .ptr_beat_index(ptr_beat_index),
    .ptr_beat_data(ptr_beat_data),
    .ptr_beat_poison(ptr_beat_poison),
    .slot_alloc_valid(slot_alloc_valid),
    .slot_alloc(slot_alloc),
    .fill_count(fill_count),
    .fill_poison(fill_poison),
    .bank_ren(bank_ren),
    .bank_raddr(bank_raddr),
    .bank_rdata(bank_rdata)
  );

  svu_view u_view (
    .clk(core_clk_root),
    .rst(core_rst),
    .scan_en(scan_en),
    .work_valid(work_valid),
    .work_ready(work_ready),
    .work(work),
    .desc(desc),
    .fill_count(fill_count),
    .fill_poison(fill_poison),
    .bank_ren(bank_ren),
    .bank_raddr(bank_raddr),
    .bank_rdata(bank_rdata),
    .x_valid(x_valid),
    .x_ready(x_ready),
    .x(x),
    .slot_free(slot_free),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_err(beat_err),
    .job_done(job_done),
    .job_done_region(job_done_region),
    .dense_done(dense_done),
    .dense_stopped(dense_stopped)
  );

endmodule
