{
  "top": "pyr_chip",
  "files": [
    "rtl/pyr_sync.sv",
    "rtl/pyr_reset_sync.sv",
    "rtl/pyr_clock_mux.sv",
    "rtl/pyr_clock_gate.sv",
    "rtl/pyr_sram.sv",
    "rtl/pyr_vin.sv",
    "rtl/pyr_correct.sv",
    "rtl/pyr_coef.sv",
    "rtl/pyr_fbuf.sv",
    "rtl/pyr_corr_lane.sv",
    "rtl/pyr_corr.sv",
    "rtl/pyr_interp.sv",
    "rtl/pyr_accum.sv",
    "rtl/pyr_solver.sv",
    "rtl/pyr_vout.sv",
    "rtl/pyr_spi.sv",
    "rtl/pyr_regs.sv",
    "rtl/pyr_seq.sv",
    "rtl/pyr_bist.sv",
    "rtl/pyr_core.sv",
    "rtl/pyr_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "vin_pclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pyr_tb",
    "files": [
      "release/pyr_release_pkg.sv",
      "tb/pyr_tb_pkg.sv",
      "tb/pyr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=correction",
      "+test=bist",
      "+test=bist_frozen",
      "+test=resets",
      "+test=learning",
      "+test=rejects",
      "+test=video",
      "+test=review",
      "+test=learn_control"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pyrite_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
