{
  "top": "vfma_tile",
  "files": [
    "rtl/vfma_clock_gate.sv",
    "rtl/vfma_multiplier_compressor.sv",
    "rtl/vfma_multiplier.sv",
    "rtl/vfma_prefix_adder.sv",
    "rtl/vfma_unpack.sv",
    "rtl/vfma_aligner.sv",
    "rtl/vfma_adder.sv",
    "rtl/vfma_leading_zeros.sv",
    "rtl/vfma_lza.sv",
    "rtl/vfma_normalizer.sv",
    "rtl/vfma_rounder.sv",
    "rtl/vfma_tile_control.sv",
    "rtl/vfma_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vfma_tile_tb",
    "files": [
      "tb/vfma_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random_binary64",
      "+test=random_binary32",
      "+test=random_bf16",
      "+test=workload",
      "+test=mixed",
      "+test=stale",
      "+test=core_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vfma_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/vfma_tile.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 1.45GHz 52-to-162GFLOPS/W Variable-Precision Floating-Point Fused Multiply-Add Unit With Certainty Tracking in 32nm CMOS"
    ]
  }
}
