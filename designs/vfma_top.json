{
  "top": "vfma_top",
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
    "rtl/vfma_tile.sv",
    "rtl/vfma_decode.sv",
    "rtl/vfma_control_pipeline.sv",
    "rtl/vfma_result_stage.sv",
    "rtl/vfma_flag_collect.sv",
    "rtl/vfma_register_bank.sv",
    "rtl/vfma_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vfma_top_tb",
    "files": [
      "tb/vfma_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random_binary64",
      "+test=random_binary32",
      "+test=random_bf16",
      "+test=workload",
      "+test=stale",
      "+test=masks",
      "+test=lane_disable",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=flags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vfma_model.py",
  "macros": [
    "vfma_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/vfma_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 1.45GHz 52-to-162GFLOPS/W Variable-Precision Floating-Point Fused Multiply-Add Unit With Certainty Tracking in 32nm CMOS"
    ]
  }
}
