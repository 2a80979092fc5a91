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
    "top": "rcc_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_mux.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_mux.sv",
      "rtl/async_fifo.sv",
      "rtl/sram_512x32.sv",
      "rtl/pad_in.sv",
      "rtl/pad_out.sv",
      "rtl/pad_tri.sv",
      "rtl/pad_supply.sv",
      "rtl/scan_out_mux.sv",
      "rtl/clk_rst.sv",
      "rtl/bx_events.sv",
      "rtl/link_rx.sv",
      "rtl/tube_filter_compare.sv",
      "rtl/tube_filter.sv",
      "rtl/release_skid.sv",
      "rtl/write_crossbar.sv",
      "rtl/bank_slice.sv",
      "rtl/event_store.sv",
      "rtl/readout_hits.sv",
      "rtl/readout_sender.sv",
      "rtl/readout.sv",
      "rtl/spi_slave.sv",
      "rtl/spi_counters.sv",
      "rtl/spi_regs.sv",
      "rtl/rcc_core.sv",
      "rtl/rcc_top.sv",
      "tb/rcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=calib",
      "+test=window",
      "+test=crosstalk",
      "+test=overflow",
      "+test=latency",
      "+test=busy",
      "+test=orbit",
      "+test=link_reset",
      "+test=core_reset",
      "+test=resets",
      "+test=spi"
    ],
    "instance": "dut.u_core.u_pipe0",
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
