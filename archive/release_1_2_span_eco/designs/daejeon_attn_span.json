{
  "top": "daejeon_attn",
  "files": [
    "build/daejeon_attn_span/src/rtl/attn_pkg.sv",
    "build/daejeon_attn_span/src/rtl/attn_bf16_unpack.sv",
    "build/daejeon_attn_span/src/rtl/attn_clock_gate.sv",
    "build/daejeon_attn_span/src/rtl/attn_csa_tree.sv",
    "build/daejeon_attn_span/src/rtl/attn_csr.sv",
    "build/daejeon_attn_span/src/rtl/attn_e4m3_round.sv",
    "build/daejeon_attn_span/src/rtl/attn_egress.sv",
    "build/daejeon_attn_span/src/rtl/attn_exp2_rom.sv",
    "build/daejeon_attn_span/src/rtl/attn_ingress.sv",
    "build/daejeon_attn_span/src/rtl/attn_kv_store.sv",
    "build/daejeon_attn_span/src/rtl/attn_regfile.sv",
    "build/daejeon_attn_span/src/rtl/attn_reset_sync.sv",
    "build/daejeon_attn_span/src/rtl/attn_rope.sv",
    "build/daejeon_attn_span/src/rtl/attn_rope_normalize.sv",
    "build/daejeon_attn_span/src/rtl/attn_score_lane.sv",
    "build/daejeon_attn_span/src/rtl/attn_score_tree.sv",
    "build/daejeon_attn_span/src/rtl/attn_sequencer.sv",
    "build/daejeon_attn_span/src/rtl/attn_softmax.sv",
    "build/daejeon_attn_span/src/rtl/attn_sram_256x128.sv",
    "build/daejeon_attn_span/src/rtl/attn_sram_256x64.sv",
    "build/daejeon_attn_span/src/rtl/attn_sync.sv",
    "build/daejeon_attn_span/src/rtl/attn_tile.sv",
    "build/daejeon_attn_span/src/rtl/attn_tile_ctrl.sv",
    "build/daejeon_attn_span/src/rtl/attn_update_lane.sv",
    "build/daejeon_attn_span/src/rtl/daejeon_attn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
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
      "build/daejeon_attn_span/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/daejeon_attn_span/src/tests/cases",
      "+test=turnover +cases=build/daejeon_attn_span/src/tests/cases",
      "+test=pass_end +cases=build/daejeon_attn_span/src/tests/cases",
      "+test=windows +cases=build/daejeon_attn_span/src/tests/cases",
      "+test=rope_order +cases=build/daejeon_attn_span/src/tests/cases",
      "+test=malformed +cases=build/daejeon_attn_span/src/tests/cases",
      "+test=clearing +cases=build/daejeon_attn_span/src/tests/cases",
      "+test=apb +cases=build/daejeon_attn_span/src/tests/cases",
      "+test=resets +cases=build/daejeon_attn_span/src/tests/cases",
      "+test=backpressure +cases=build/daejeon_attn_span/src/tests/cases",
      "+test=concurrent +cases=build/daejeon_attn_span/src/tests/cases",
      "+test=span +cases=build/daejeon_attn_span/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/daejeon_attn_span/src/model/attn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "attn_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/daejeon_attn/config.mk",
    "sdc": [
      "constraints/daejeon_attn.func.sdc"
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
