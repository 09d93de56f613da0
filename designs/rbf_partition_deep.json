{
  "top": "rbf_partition",
  "files": [
    "build/deep/src/rtl/rbf_pkg.sv",
    "build/deep/src/rtl/rbf_sine_pkg.sv",
    "build/deep/src/rtl/sample_writer.sv",
    "build/deep/src/rtl/sample_bank.sv",
    "build/deep/src/rtl/delay_phase_gen.sv",
    "build/deep/src/rtl/param_bank.sv",
    "build/deep/src/rtl/rotator_lane.sv",
    "build/deep/src/rtl/partial_accumulator.sv",
    "build/deep/src/rtl/clock_gate.sv",
    "build/deep/src/rtl/rbf_partition.sv"
  ],
  "inc": [],
  "defines": [
    "RBF_LANES=4"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gomphrena_rbf_tb",
    "files": [
      "build/deep/src/rtl/reset_sync.sv",
      "build/deep/src/rtl/axi_regfile.sv",
      "build/deep/src/rtl/line_sequencer.sv",
      "build/deep/src/rtl/partial_combiner.sv",
      "build/deep/src/rtl/axial_smoother.sv",
      "build/deep/src/rtl/wiener_gain.sv",
      "build/deep/src/rtl/output_scaler.sv",
      "build/deep/src/rtl/gomphrena_rbf.sv",
      "build/deep/src/tb/rbf_vector_player.sv",
      "build/deep/src/tb/gomphrena_rbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/deep/src/tests/cases/*.vec"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_min",
      "+test=underrun",
      "+test=reset70",
      "+test=lag_limits",
      "+test=burst_reset",
      "+test=gain_range",
      "+test=near_field",
      "+test=out_shift"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "build/deep/src/model/rbf/system.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rbf_partition.sdc"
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
