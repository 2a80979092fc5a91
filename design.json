{
  "top": "rcc_top",
  "files": [
    "rtl/rcc_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/async_fifo.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_tri.sv",
    "rtl/pad_supply.sv",
    "rtl/scan_out_mux.sv",
    "rtl/clk_rst.sv",
    "rtl/bx_events.sv",
    "rtl/link_rx.sv",
    "rtl/walk_pipe.sv",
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
    "rtl/rcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "clk_bx",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rcc_tb",
    "files": [
      "tb/rcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=crosstalk",
      "+test=calib",
      "+test=overflow",
      "+test=latency",
      "+test=busy",
      "+test=orbit",
      "+test=link_reset",
      "+test=core_reset",
      "+test=resets",
      "+test=spi"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rcc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "walk_pipe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_rate_mhz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
