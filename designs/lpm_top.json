{
  "top": "lpm_top",
  "files": [
    "rtl/lpm_apb_block.sv",
    "rtl/lpm_bist_sequencer.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_clock_mux.sv",
    "rtl/lpm_core_regs.sv",
    "rtl/lpm_count_ones.sv",
    "rtl/lpm_cross_core.sv",
    "rtl/lpm_cross_pclk.sv",
    "rtl/lpm_error_log.sv",
    "rtl/lpm_issue.sv",
    "rtl/lpm_key_fifo.sv",
    "rtl/lpm_mbist.sv",
    "rtl/lpm_mbist_port.sv",
    "rtl/lpm_meta_line.sv",
    "rtl/lpm_prefix_match.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_respond.sv",
    "rtl/lpm_result_stage.sv",
    "rtl/lpm_root_stage.sv",
    "rtl/lpm_secded_dec.sv",
    "rtl/lpm_secded_enc.sv",
    "rtl/lpm_sram.sv",
    "rtl/lpm_store_bist.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_test_interface.sv",
    "rtl/lpm_update_channel.sv",
    "rtl/lpm_update_engine.sv",
    "rtl/lpm_update_sender.sv",
    "rtl/lpm_walk_stage.sv",
    "rtl/lpm_domain.sv",
    "rtl/lpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpm_top_tb",
    "files": [
      "tb/lpm_macro_pkg.sv",
      "tb/lpm_model_pkg.sv",
      "tb/lpm_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=flip",
      "+test=full",
      "+test=ecc",
      "+test=bist",
      "+test=bist_fault",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=latency",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lpm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "lpm_domain"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lpm_top.mk",
    "sdc": [
      "constraints/lpm_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
