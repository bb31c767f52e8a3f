{
  "top": "sod_quad",
  "files": [],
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
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/sod_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sod_quad.func.sdc"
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
