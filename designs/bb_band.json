{
  "top": "bb_band",
  "files": [
    "rtl/bb_pkg.sv",
    "rtl/bb_band.sv",
    "rtl/bb_clock_gate.sv",
    "rtl/bb_front_end.sv",
    "rtl/bb_pass_engine.sv",
    "rtl/bb_pe_accumulator.sv",
    "rtl/bb_pe_carrier.sv",
    "rtl/bb_pe_code_gen.sv",
    "rtl/bb_pe_code_nco.sv",
    "rtl/bb_pe_code_window.sv",
    "rtl/bb_pe_correlator.sv",
    "rtl/bb_pe_dump.sv",
    "rtl/bb_pe_shadow.sv",
    "rtl/bb_reset_sync.sv",
    "rtl/bb_sample_buffer.sv",
    "rtl/bb_settings_rx.sv",
    "rtl/bb_sram_1p_512x32.sv",
    "rtl/bb_sram_2p_256x32.sv",
    "rtl/bb_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.503,
      "target_ns": 8.503
    },
    {
      "port": "clk_smp",
      "period_ns": 24.437,
      "target_ns": 24.437
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scafell_bb_tb",
    "instance": "dut.u_band0",
    "files": [
      "rtl/bb_adc_capture.sv",
      "rtl/bb_ahb_bridge.sv",
      "rtl/bb_ahb_slave.sv",
      "rtl/bb_clock_mux.sv",
      "rtl/bb_event_rx.sv",
      "rtl/bb_event_tx.sv",
      "rtl/bb_frame_timer.sv",
      "rtl/bb_regs.sv",
      "rtl/bb_revision.sv",
      "rtl/bb_sequencer.sv",
      "rtl/bb_sram_1p_512x64.sv",
      "rtl/bb_toggle_rx.sv",
      "rtl/bb_toggle_tx.sv",
      "rtl/scafell_bb.sv",
      "model/bb_model_pkg.sv",
      "tb/bb_tb_pkg.sv",
      "tb/bb_tb_ahb_master.sv",
      "tb/scafell_bb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overload",
      "+test=series_ends",
      "+test=writeback",
      "+test=code",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_bus",
      "+test=settings",
      "+test=access"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bb_band/config.mk",
    "sdc": [
      "sdc/bb_band.sdc",
      "sdc/bb_band_functional.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
