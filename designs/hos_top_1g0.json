{
  "top": "hos_top",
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
    "rtl/hos_lane.sv",
    "rtl/hos_combiner.sv",
    "rtl/hos_deskew_ctrl.sv",
    "rtl/hos_handover.sv",
    "rtl/hos_reg_front.sv",
    "rtl/hos_regfile.sv",
    "rtl/hos_sample_writer.sv",
    "rtl/hos_sram_256x64.sv",
    "rtl/hos_sram_128x64.sv",
    "rtl/hos_corr_feed.sv",
    "rtl/hos_pilot.sv",
    "rtl/hos_correlator.sv",
    "rtl/hos_loop_engine.sv",
    "rtl/hos_tracker_regs.sv",
    "rtl/hos_tracker.sv",
    "rtl/hos_top.sv"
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
      "port": "lane_rclk0",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "lane_rclk1",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "lane_rclk2",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "lane_rclk3",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "reg_clk",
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
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hos_tb",
    "files": [
      "tb/hos_model_pkg.sv",
      "tb/hos_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=stress +seed=3",
      "+test=resets",
      "+test=handover",
      "+test=doppler",
      "+test=restart",
      "+test=gaps",
      "+test=trackers",
      "+test=markers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hos_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "hos_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hos_top_1g0.cfg.tcl",
    "sdc": [
      "constraints/hos_top_1g0.func.sdc"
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
