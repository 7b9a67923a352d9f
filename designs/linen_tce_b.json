{
  "top": "linen_tce",
  "files": [
    "rtl/linen_tce.sv",
    "rtl/tce_clock_gate.sv",
    "build/revision_b/rtl/tce_slice.sv",
    "build/revision_b/rtl/tce_slice_assembly.sv",
    "build/revision_b/rtl/tce_slice_bitplane.sv",
    "build/revision_b/rtl/tce_slice_control.sv",
    "build/revision_b/rtl/tce_slice_fixed.sv",
    "build/revision_b/rtl/tce_slice_input_buffer.sv",
    "build/revision_b/rtl/tce_slice_realigner.sv",
    "build/revision_b/rtl/tce_slice_staging.sv",
    "build/revision_b/rtl/tce_slice_zero_run.sv",
    "rtl/tce_spine_config.sv",
    "rtl/tce_spine_crossbar.sv",
    "rtl/tce_spine_dispatch.sv",
    "rtl/tce_spine_ingress.sv",
    "rtl/tce_spine_passthrough.sv",
    "rtl/tce_spine_registers.sv",
    "rtl/tce_spine_reset.sv",
    "rtl/tce_spine_slice_port.sv",
    "rtl/tce_spine_scoreboard.sv",
    "build/revision_b/rtl/tce_staging_ram.sv",
    "rtl/tce_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "linen_tce_tb",
    "files": [
      "build/revision_b/tb/linen_tce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=mixed",
      "+test=planes8",
      "+test=geometry",
      "+test=credits",
      "+test=tile_ready",
      "+test=errors",
      "+test=commit",
      "+test=reset_core",
      "+test=reset_register",
      "+test=slices"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/linen_tce_model.py",
  "macros": [
    "fakeram_256x64",
    "tce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/linen_tce/config.mk",
    "sdc": [
      "constraints/linen_tce/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
