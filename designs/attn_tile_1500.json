{
  "top": "attn_tile",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/attn_clock_gate.sv",
    "rtl/attn_regfile.sv",
    "rtl/attn_score_lane.sv",
    "rtl/attn_update_lane.sv",
    "rtl/attn_tile_ctrl.sv",
    "rtl/attn_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "attn_tile_tb",
    "files": [
      "tb/attn_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=first",
      "+test=vswitch",
      "+test=qload",
      "+test=drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/attn_tile/config.mk",
    "sdc": [
      "constraints/attn_tile_1500.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
