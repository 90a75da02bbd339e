{
  "top": "tnr_top",
  "files": [
    "build/eco/reset_weight/src/rtl/tnr_active_bank.sv",
    "build/eco/reset_weight/src/rtl/tnr_apb_regs.sv",
    "build/eco/reset_weight/src/rtl/tnr_blend.sv",
    "build/eco/reset_weight/src/rtl/tnr_clock_gate.sv",
    "build/eco/reset_weight/src/rtl/tnr_ghost_state.sv",
    "build/eco/reset_weight/src/rtl/tnr_history.sv",
    "build/eco/reset_weight/src/rtl/tnr_kernel_apply.sv",
    "build/eco/reset_weight/src/rtl/tnr_line_buffer.sv",
    "build/eco/reset_weight/src/rtl/tnr_mac_array.sv",
    "build/eco/reset_weight/src/rtl/tnr_output_fifo.sv",
    "build/eco/reset_weight/src/rtl/tnr_pipeline.sv",
    "build/eco/reset_weight/src/rtl/tnr_reciprocal_rom.sv",
    "build/eco/reset_weight/src/rtl/tnr_requantise.sv",
    "build/eco/reset_weight/src/rtl/tnr_reset_sync.sv",
    "build/eco/reset_weight/src/rtl/tnr_scheduler.sv",
    "build/eco/reset_weight/src/rtl/tnr_sram.sv",
    "build/eco/reset_weight/src/rtl/tnr_sync.sv",
    "build/eco/reset_weight/src/rtl/tnr_top.sv",
    "build/eco/reset_weight/src/rtl/tnr_vector_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tnr_tb",
    "files": [
      "build/eco/reset_weight/src/tb/tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=core_reset",
      "+test=apb_reset,apb_reset_short",
      "+test=commit",
      "+test=heights",
      "+test=vectors",
      "+test=history",
      "+test=history_paced",
      "+test=reset_frame_end",
      "+test=saturation,weight_limit",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tnr_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tnr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
