# kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

# floorplan
set utilization 63
set utilization_max 75
set frozen_outline {864.72 1595.16}
# die to core: bottom top left right
set core_margin {7.56 7.56 7.56 7.56}
set corridor_width 60.0
set north_band 41.58
# strips south to north: name, instance, orientation, channel above. The narrow root faces
# the port region, and the other strips stand back to back in pairs, so that two memories
# share each channel on their pin sides.
set macro_stack {
  root   *u_root*   R0 45.36
  result *u_result* R0 0
  level1 *u_level1* MX 90.72
  level2 *u_level2* R0 0
  level3 *u_level3* MX 90.72
  level4 *u_level4* R0 0
}
set channel_height 45.36
# keep-out around each macro: west south east north
set macro_halo {4.8 7.56 4.8 3.78}

# pins
set pin_sides {
  south {req* rsp*}
  north {upd_* sts_* bist_* test_* rst_n clk}
}
set port_count 8
set pin_layers {Metal2 Metal4}
set strap_clearance 1.0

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
set anchor_patterns {*.captured* u_issue.far_data* u_issue.far_result_data* u_result_stage.wdata*}
set anchor_rows 6
set north_anchor_patterns {u_issue.buffer_* u_issue.near_*}
set south_patterns {u_meta_line.*}
set split_strip *u_result.*
set split_min_loads 16
set split_buffer sg13g2_buf_8
set place_density 0.80
set signal_layers Metal2-Metal5
set layer_adjustment {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.2}
set setup_margin 0.05

# clock tree and route, as at the other level
source flow/stages.tcl
set boundary_partitions ""
set route_allow_congestion 1
