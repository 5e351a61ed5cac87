{
  "top": "scx_top",
  "files": [
    "rtl/common/*.v",
    "rtl/lane/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scx_top_tb",
    "files": [
      "tb/scx_tb_pkg.sv",
      "tb/scx_ring_host.sv",
      "tb/scx_out_checker.sv",
      "tb/scx_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=burst",
      "+test=lane,lane_rate_compressible,lane_rate_random,dispatch_rate,lane_rate_starts +stream_seed=28",
      "+test=records",
      "+test=batch",
      "+test=backpressure",
      "+test=reset,bist_reset",
      "+test=ring_reset",
      "+test=config",
      "+test=bist",
      "+test=bist_fault +sram_stuck_rf=4133"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scx_model.py",
  "macros": [
    {
      "name": "scx_lane",
      "rtl": "rtl/lane/scx_lane.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/macros/fakeram_256x128.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "tb/macros/fakeregfile_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scx_top/config.mk",
    "sdc": [
      "constraints/scx_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
