{
  "top": "svu_top",
  "files": [
    "rtl/svu_pkg.sv",
    "rtl/lib/svu_clk_mux.sv",
    "rtl/lib/svu_clk_gate.sv",
    "rtl/lib/svu_rst_sync.sv",
    "rtl/lib/svu_sram_1p256x64.sv",
    "rtl/lib/svu_sram_2p128x64.sv",
    "rtl/lib/svu_sync2.sv",
    "rtl/chan/svu_gray_decode.sv",
    "rtl/chan/svu_secded_decode.sv",
    "rtl/chan/svu_chan_lane_write.sv",
    "rtl/chan/svu_chan_lane_read.sv",
    "rtl/chan/svu_chan_control.sv",
    "rtl/chan/svu_chan_deskew.sv",
    "rtl/chan/svu_chan_check.sv",
    "rtl/chan/svu_chan_tag_match.sv",
    "rtl/chan/svu_chan_request.sv",
    "rtl/chan/svu_chan.sv",
    "rtl/top/svu_view_pkg.sv",
    "rtl/top/svu_axi_sub.sv",
    "rtl/top/svu_bank_arb.sv",
    "rtl/top/svu_beat_former.sv",
    "rtl/top/svu_core_regs.sv",
    "rtl/top/svu_desc_copy.sv",
    "rtl/top/svu_fill_state.sv",
    "rtl/top/svu_gather_out.sv",
    "rtl/top/svu_idx_reader.sv",
    "rtl/top/svu_line_buffer.sv",
    "rtl/top/svu_planner.sv",
    "rtl/top/svu_ptr_cache.sv",
    "rtl/top/svu_reasm_queue.sv",
    "rtl/top/svu_reassembly.sv",
    "rtl/top/svu_regfile.sv",
    "rtl/top/svu_req_fifo.sv",
    "rtl/top/svu_req_free_list.sv",
    "rtl/top/svu_req_issue.sv",
    "rtl/top/svu_request.sv",
    "rtl/top/svu_splitter.sv",
    "rtl/top/svu_stage.sv",
    "rtl/top/svu_tag_table.sv",
    "rtl/top/svu_val_reader.sv",
    "rtl/top/svu_view.sv",
    "rtl/top/svu_view_fifo.sv",
    "rtl/top/svu_view_out.sv",
    "rtl/top/svu_view_stream.sv",
    "rtl/top/svu_view_word_fifo.sv",
    "rtl/top/svu_walker.sv",
    "rtl/top/svu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ch0_rd_clk0",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ch0_rd_clk1",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ch1_rd_clk0",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ch1_rd_clk1",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ch2_rd_clk0",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ch2_rd_clk1",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ch3_rd_clk0",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ch3_rd_clk1",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "svu_top_tb",
    "files": [
      "model/svu_ref_pkg.sv",
      "tb/top/svu_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rates +seed=2",
      "+test=filled +seed=3",
      "+test=directed +seed=4",
      "+test=ecc +seed=5",
      "+test=descriptors +seed=6",
      "+test=resets +seed=7",
      "+test=stress +seed=8",
      "+test=wander +seed=9",
      "+test=axi +seed=10",
      "+test=slots +seed=12",
      "+test=stops +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/svu_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "sim/fakeregfile_128x64.v"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "sim/fakeram_256x64.v"
      ]
    },
    {
      "name": "svu_chan"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/svu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
