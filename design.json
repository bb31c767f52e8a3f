{
  "top": "sod_quad",
  "files": [
    "rtl/sod_pkg.sv",
    "rtl/sod_reset_sync.sv",
    "rtl/sod_clock_gate.sv",
    "rtl/sod_sram_1r1w_128x64.sv",
    "rtl/sod_ffe.sv",
    "rtl/sod_ffe_lms.sv",
    "rtl/sod_level_lms.sv",
    "rtl/sod_bmu.sv",
    "rtl/sod_acs_fwd.sv",
    "rtl/sod_ted.sv",
    "rtl/sod_loop_filter.sv",
    "rtl/sod_lane_ctrl.sv",
    "rtl/sod_window_ctrl.sv",
    "rtl/sod_sample_buffer.sv",
    "rtl/sod_acs_bwd.sv",
    "rtl/sod_combiner.sv",
    "rtl/sod_lane_back.sv",
    "rtl/sod_lane.sv",
    "rtl/sod_sync.sv",
    "rtl/sod_llr_buffer.sv",
    "rtl/sod_stream_arb.sv",
    "rtl/sod_lqm.sv",
    "rtl/sod_csr.sv",
    "rtl/sod_core_regs.sv",
    "rtl/sod_lane_bridge.sv",
    "rtl/sod_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lane0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane2_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane3_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sod_quad_tb",
    "files": [
      "tb/sod_tb_pkg.sv",
      "tb/sod_axil_master.sv",
      "tb/sod_lane_channel.sv",
      "tb/sod_stream_monitor.sv",
      "tb/sod_quad_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=timing",
      "+test=latency",
      "+test=slip",
      "+test=drops",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=resets_together +seed=1",
      "+test=resets_together +seed=2",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sod_model.py",
  "macros": [
    "fakeregfile_128x64",
    "sod_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sod_quad.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
