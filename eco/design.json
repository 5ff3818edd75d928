{
  "top": "cdfa",
  "files": [
    "build/cdfa-eco/src/rtl/cdfa_pkg.sv",
    "build/cdfa-eco/src/rtl/cdfa.sv",
    "build/cdfa-eco/src/rtl/cdfa_apb_regs.sv",
    "build/cdfa-eco/src/rtl/cdfa_axi_manager.sv",
    "build/cdfa-eco/src/rtl/cdfa_byte_out.sv",
    "build/cdfa-eco/src/rtl/cdfa_clock_gate.sv",
    "build/cdfa-eco/src/rtl/cdfa_context_map.sv",
    "build/cdfa-eco/src/rtl/cdfa_context_store.sv",
    "build/cdfa-eco/src/rtl/cdfa_cost_engine.sv",
    "build/cdfa-eco/src/rtl/cdfa_frame_ctrl.sv",
    "build/cdfa-eco/src/rtl/cdfa_histogram.sv",
    "build/cdfa-eco/src/rtl/cdfa_lane.sv",
    "build/cdfa-eco/src/rtl/cdfa_lane_bytes.sv",
    "build/cdfa-eco/src/rtl/cdfa_lane_cache.sv",
    "build/cdfa-eco/src/rtl/cdfa_lane_coder.sv",
    "build/cdfa-eco/src/rtl/cdfa_replay_in.sv",
    "build/cdfa-eco/src/rtl/cdfa_reset_sync.sv",
    "build/cdfa-eco/src/rtl/cdfa_score_slice.sv",
    "build/cdfa-eco/src/rtl/cdfa_skid_buffer.sv",
    "build/cdfa-eco/src/rtl/cdfa_sram_256x128.sv",
    "build/cdfa-eco/src/rtl/cdfa_store.sv",
    "build/cdfa-eco/src/rtl/cdfa_sync.sv",
    "build/cdfa-eco/src/rtl/cdfa_token_in.sv"
  ],
  "inc": [
    "build/cdfa-eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "cdfa_tb",
    "files": [
      "build/cdfa-eco/src/tb/*.sv",
      "build/cdfa-eco/src/tb/models/*.sv"
    ],
    "inc": [
      "build/cdfa-eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=refresh",
      "+test=candidates",
      "+test=framing",
      "+test=drain_race",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=backpressure",
      "+test=first_touch"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cdfa_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cdfa_func.sdc",
      "constraints/cdfa_shift.sdc"
    ]
  },
  "goal": {
    "figure": "sweep_slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
