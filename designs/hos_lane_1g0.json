{
  "top": "hos_lane",
  "files": [
    "rtl/hos_clock_gate.sv",
    "rtl/hos_sync.sv",
    "rtl/hos_reset_sync.sv",
    "rtl/hos_lane_input.sv",
    "rtl/hos_elastic_buffer.sv",
    "rtl/hos_lane_lock.sv",
    "rtl/hos_deskew_line.sv",
    "rtl/hos_nco_table.sv",
    "rtl/hos_nco.sv",
    "rtl/hos_cmul.sv",
    "rtl/hos_lane_regs.sv",
    "rtl/hos_lane.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_rclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_srst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hos_lane_tb",
    "files": [
      "tb/hos_model_pkg.sv",
      "tb/hos_lane_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=lock",
      "+test=datapath",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hos_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/hos_lane_1g0.cfg.tcl",
    "sdc": [
      "constraints/hos_lane_1g0.func.sdc"
    ]
  },
  "goal": {
    "figure": "serving_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
