{
  "top": "lpm_domain",
  "files": [
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_count_ones.sv",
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
    "rtl/lpm_sram.sv",
    "rtl/lpm_walk_stage.sv",
    "rtl/lpm_domain.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lpm_domain_tb",
    "files": [
      "tb/lpm_macro_pkg.sv",
      "tb/lpm_model_pkg.sv",
      "tb/lpm_domain_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=directed",
      "+test=flip",
      "+test=ecc",
      "+test=bist",
      "+test=bist_fault",
      "+test=reset",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lpm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lpm_domain.mk",
    "sdc": [
      "constraints/lpm_domain_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
