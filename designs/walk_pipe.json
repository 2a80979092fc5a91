{
  "top": "walk_pipe",
  "files": [
    "rtl/rcc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/walk_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "walk_pipe_tb",
    "files": [
      "tb/unit/walk_pipe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/walk_pipe"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=grant",
      "+test=reset",
      "+test=idle",
      "+test=rotation",
      "+test=arithmetic",
      "+test=calibration"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rcc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/walk_pipe/settings.tcl",
    "sdc": [
      "constraints/walk_pipe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
