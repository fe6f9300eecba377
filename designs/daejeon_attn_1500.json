{
  "top": "daejeon_attn",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/attn_bf16_unpack.sv",
    "rtl/attn_clock_gate.sv",
    "rtl/attn_csa_tree.sv",
    "rtl/attn_csr.sv",
    "rtl/attn_e4m3_round.sv",
    "rtl/attn_egress.sv",
    "rtl/attn_exp2_rom.sv",
    "rtl/attn_ingress.sv",
    "rtl/attn_kv_store.sv",
    "rtl/attn_regfile.sv",
    "rtl/attn_reset_sync.sv",
    "rtl/attn_rope.sv",
    "rtl/attn_rope_normalize.sv",
    "rtl/attn_score_lane.sv",
    "rtl/attn_score_tree.sv",
    "rtl/attn_sequencer.sv",
    "rtl/attn_softmax.sv",
    "rtl/attn_sram_256x128.sv",
    "rtl/attn_sram_256x64.sv",
    "rtl/attn_sync.sv",
    "rtl/attn_tile.sv",
    "rtl/attn_tile_ctrl.sv",
    "rtl/attn_update_lane.sv",
    "rtl/daejeon_attn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "daejeon_attn_tb",
    "files": [
      "tb/attn_stream_source.sv",
      "tb/attn_stream_sink.sv",
      "tb/attn_apb_master.sv",
      "tb/daejeon_attn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=turnover",
      "+test=pass_end",
      "+test=windows",
      "+test=rope_order",
      "+test=malformed",
      "+test=clearing",
      "+test=apb",
      "+test=resets",
      "+test=backpressure",
      "+test=concurrent",
      "+test=span"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "attn_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/daejeon_attn/config.mk",
    "sdc": [
      "constraints/daejeon_attn_1500.func.sdc"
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
