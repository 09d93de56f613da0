{
  "top": "gomphrena_rbf",
  "files": [
    "rtl/rbf_pkg.sv",
    "rtl/rbf_sine_pkg.sv",
    "rtl/sample_writer.sv",
    "rtl/sample_bank.sv",
    "rtl/delay_phase_gen.sv",
    "rtl/param_bank.sv",
    "rtl/rotator_lane.sv",
    "rtl/partial_accumulator.sv",
    "rtl/clock_gate.sv",
    "rtl/rbf_partition.sv",
    "rtl/reset_sync.sv",
    "rtl/axi_regfile.sv",
    "rtl/line_sequencer.sv",
    "rtl/partial_combiner.sv",
    "rtl/axial_smoother.sv",
    "rtl/wiener_gain.sv",
    "rtl/output_scaler.sv",
    "rtl/gomphrena_rbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "cfg_clk",
      "period_ns": 17.0212,
      "target_ns": 17.0212
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gomphrena_rbf_tb",
    "files": [
      "tb/rbf_vector_player.sv",
      "tb/gomphrena_rbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.vec"
    ],
    "seconds": 2,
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rbf/system.py",
  "macros": [
    "rbf_partition",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/gomphrena_rbf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
