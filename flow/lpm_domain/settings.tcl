# kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

# floorplan
set utilization 63
set utilization_max 75
# die to core: bottom top left right
set core_margin {7.56 7.56 7.56 7.56}
set corridor_width 60.0
set north_band 41.58
set macro_stack {
  result *u_result*
  root   *u_root*
  level1 *u_level1*
  level2 *u_level2*
  level3 *u_level3*
  level4 *u_level4*
}
set channel_height 45.36
set macro_orientation R0
# keep-out around each macro: west south east north
set macro_halo {4.8 7.56 4.8 3.78}

# pins
set pin_sides {
  south {req* rsp* clk}
  north {upd_* sts_* bist_* test_* rst_n}
}
set port_count 8
set pin_layers {Metal2 Metal4}

# power
set strap_width 2.2
set strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# scan
set scan_chains 4
set scan_enable test_scan_en
set scan_in test_scan_in
set scan_out test_scan_out
set scan_first_bit 0
set scan_band_height 30.24
set sync_first_stage *stage1*

# place
set place_density 0.80
set signal_layers Metal2-Metal5
set layer_adjustment {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.2}
set setup_margin 0.05
