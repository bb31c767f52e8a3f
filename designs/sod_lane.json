{
  "top": "sod_lane",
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
    "rtl/sod_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lane_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sod_quad_tb",
    "files": [
      "rtl/sod_sync.sv",
      "rtl/sod_llr_buffer.sv",
      "rtl/sod_stream_arb.sv",
      "rtl/sod_lqm.sv",
      "rtl/sod_csr.sv",
      "rtl/sod_core_regs.sv",
      "rtl/sod_lane_bridge.sv",
      "rtl/sod_quad.sv",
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
    "instance": "dut.u_lane0",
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
    ],
    "seconds": 10
  },
  "spec": "doc/plan.rst",
  "model": "model/sod_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sod_lane.sdc"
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
