{
  "top": "tce_slice",
  "files": [
    "build/revision_b/rtl/tce_slice.sv",
    "build/revision_b/rtl/tce_slice_assembly.sv",
    "build/revision_b/rtl/tce_slice_bitplane.sv",
    "build/revision_b/rtl/tce_slice_control.sv",
    "build/revision_b/rtl/tce_slice_fixed.sv",
    "build/revision_b/rtl/tce_slice_input_buffer.sv",
    "build/revision_b/rtl/tce_slice_realigner.sv",
    "build/revision_b/rtl/tce_slice_staging.sv",
    "build/revision_b/rtl/tce_slice_zero_run.sv",
    "build/revision_b/rtl/tce_staging_ram.sv",
    "build/revision_b/rtl/tce_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tce_slice_tb",
    "files": [
      "build/revision_b/tb/tce_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/revision_b"
    ],
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=zero_run",
      "+test=unaligned",
      "+test=errors",
      "+test=grants",
      "+test=ungated",
      "+test=reset",
      "+test=escape",
      "+test=escape_errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/linen_tce_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tce_slice/config.mk",
    "sdc": [
      "constraints/tce_slice/flow.sdc"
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
