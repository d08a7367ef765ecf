{
  "top": "lofoten_tdfe",
  "files": [
    "rtl/tdfe_sync.sv",
    "rtl/tdfe_reset_sync.sv",
    "rtl/tdfe_clock_gate.sv",
    "rtl/tdfe_clock_mux.sv",
    "rtl/tdfe_scan_mux.sv",
    "rtl/tdfe_scan_tie.sv",
    "rtl/tdfe_sram_1p.sv",
    "rtl/tdfe_sram_2p.sv",
    "rtl/tdfe_async_fifo.sv",
    "rtl/tdfe_reset_ctrl.sv",
    "rtl/tdfe_port_reset.sv",
    "rtl/tdfe_spi.sv",
    "rtl/tdfe_regfile.sv",
    "rtl/tdfe_irq_out.sv",
    "rtl/tdfe_sample_port.sv",
    "rtl/tdfe_sample_loader.sv",
    "rtl/tdfe_llr_in_port.sv",
    "rtl/tdfe_soft_mapper.sv",
    "rtl/tdfe_llr_out_port.sv",
    "rtl/tdfe_reciprocal.sv",
    "rtl/tdfe_rls_scale.sv",
    "rtl/tdfe_gain_unit.sv",
    "rtl/tdfe_rls_lane.sv",
    "rtl/tdfe_rls.sv",
    "rtl/tdfe_tap_select.sv",
    "rtl/tdfe_sic.sv",
    "rtl/tdfe_sequencer.sv",
    "rtl/tdfe_core.sv",
    "rtl/lofoten_tdfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "io_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "sync": true
  },
  "bench": {
    "top": "lofoten_tdfe_tb",
    "files": [
      "tb/tdfe_tb_pkg.sv",
      "tb/lofoten_tdfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/block_a",
      "tests/cases/block_b",
      "tests/cases/block_p1"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=spi",
      "+test=resets",
      "+test=resets_soft",
      "+test=resets_sweep",
      "+test=test_mode",
      "+test=errors",
      "+test=limits",
      "+test=sram_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
