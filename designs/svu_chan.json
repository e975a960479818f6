{
  "top": "svu_chan",
  "files": [
    "rtl/svu_pkg.sv",
    "rtl/lib/svu_clk_mux.sv",
    "rtl/lib/svu_clk_gate.sv",
    "rtl/lib/svu_rst_sync.sv",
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
    "rtl/chan/svu_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "rd_clk0",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "rd_clk1",
      "period_ns": 0.937,
      "target_ns": 0.937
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
  "bench": {
    "top": "svu_chan_tb",
    "files": [
      "tb/chan/svu_chan_tb_pkg.sv",
      "tb/chan/svu_chan_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=offsets +seed=2",
      "+test=tags +seed=3",
      "+test=ecc +seed=4",
      "+test=resets +seed=5",
      "+test=queue +seed=6",
      "+test=garbage +seed=7",
      "+test=faults +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/svu_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/chan/config.mk",
    "sdc": [
      "constraints/svu_chan.func.sdc"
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
