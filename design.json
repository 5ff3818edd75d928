{
  "top": "cdfa",
  "files": [
    "rtl/cdfa_pkg.sv",
    "rtl/cdfa.sv",
    "rtl/cdfa_apb_regs.sv",
    "rtl/cdfa_axi_manager.sv",
    "rtl/cdfa_byte_out.sv",
    "rtl/cdfa_clock_gate.sv",
    "rtl/cdfa_context_map.sv",
    "rtl/cdfa_context_store.sv",
    "rtl/cdfa_cost_engine.sv",
    "rtl/cdfa_frame_ctrl.sv",
    "rtl/cdfa_histogram.sv",
    "rtl/cdfa_lane.sv",
    "rtl/cdfa_lane_bytes.sv",
    "rtl/cdfa_lane_cache.sv",
    "rtl/cdfa_lane_coder.sv",
    "rtl/cdfa_replay_in.sv",
    "rtl/cdfa_reset_sync.sv",
    "rtl/cdfa_score_slice.sv",
    "rtl/cdfa_skid_buffer.sv",
    "rtl/cdfa_sram_256x128.sv",
    "rtl/cdfa_store.sv",
    "rtl/cdfa_sync.sv",
    "rtl/cdfa_token_in.sv"
  ],
  "inc": [
    "rtl"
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
      "tb/*.sv",
      "tb/models/*.sv"
    ],
    "inc": [
      "tb"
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
