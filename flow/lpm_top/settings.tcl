# kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set store_master RM_IHPSG13_1P_256x64_c2_bm_bist
set partition_master lpm_domain
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

# floorplan
# The target holds for the rows. The core less the macros and their keep-outs also takes in the
# store band, the east margin and the gaps between partitions, which have no rows, so by that
# measure the same cells fill about 57%.
set row_utilization 64
set utilization 57
set utilization_max 64
set partition_pattern u_domain*
set store_pattern u_store*
set macro_orientation R0
set buffer_strip_rows 6
set partition_gap 4.8
set partition_clearance 0.84
set east_margin 33.6
set frozen_outline {3336.96 2033.64}
set partition_channel_max 40.0
# keep-out round every macro: west south east north
set macro_halo {4.8 0 4.8 3.78}
set store_pin_keepout 7.56
set clock_mux_pattern u_core_clock_mux*

# pins
set pin_sides {
  south {req* rsp*}
  west  {apb_* test_* pclk presetn scan_clk rst_core_n clk_core}
}
set west_north_pins {apb_* test_* pclk presetn scan_clk rst_core_n clk_core}
set west_pin_layer Metal3
set west_pin_band 0.3

# port buffers
set port_buffer sg13g2_buf_2

# power
set overlay_width 30.0
set header_width 50.0
set header_bridge_overlap 20.0
set tap_width 60.0
set east_rail_width 10.0
set wide_spacing 5.0
set slot_width 30.0
set feed_width 1.0
set strap_tm1_width 10.0
set joint_rows 3
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# scan
set scan_chains 4
set scan_enable test_scan_en
set scan_in test_scan_in
set scan_out test_scan_out
set scan_first_bit 16
set scan_band_height 30.24
set sync_first_stage *stage1*

# place
set place_density 0.68
set signal_layers Metal2-TopMetal1
set layer_adjustment {Metal2 0.5 Metal3 0.3 Metal4 0.2 Metal5 0.15 TopMetal1 0.2}
set setup_margin 0.05

# clock tree and route, as at the other level
source flow/stages.tcl
# The flat timing across both levels counts the partitions' registers into the mean clock
# arrival, which reads the top's own port paths up to 0.05 ns tighter in hold than the top
# alone does, so the top's hold repair keeps 0.1 ns in hand (run lpm_top-06).
set eco_hold_margin 0.1
set boundary_partitions $partition_pattern
set route_allow_congestion 0

# scan enable tree (its cells as flow/stages.tcl gives them)
# A trunk buffer stands beside each partition pin and one in each quarter of the band north of
# the partitions, which holds the top's own scan flops. A region takes the levels from the
# leaves up only while its trunk would otherwise drive more than its fanout. The trunk buffers
# hang from a spine of buffers along the band, from the west port to the farthest trunk. Its
# step of at most 450 um keeps every spine net, with trunks on both sides of its driver, under
# about 800 um.
set scan_enable_regions {
  north  {north u_domain* 4}
  domain {pins u_domain*}
}

# spare cells
# Every register lies within spare_radius of a cluster's centre on the final layout, and the
# cover is planned spare_margin closer to leave room for legalization. All the top's own
# registers stand in its north band, about 220 um high and 3.3 mm wide, which a lattice of
# 95-um hexagons covers with two to three rows of clusters: 43 on release 2.2's placement,
# 6,241.5 um2 or about 1.1% of the top's cell area.
set spare_radius 100
