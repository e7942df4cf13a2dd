# kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

# floorplan
set utilization 63
set utilization_max 75
set frozen_outline {822.00 1651.86}
# die to core: bottom top left right
set core_margin {7.56 7.56 7.56 7.56}
set north_band 41.58
# The level and result macros stand turned as columns in the north of the partition, from west
# to east, each with the space to its east in um: a channel where two pin sides face each other
# or one faces the core's edge, a gap where two backs meet. R90 faces the pins east, R270 west.
set macro_columns {
  level1 *u_level1* R90  72.00
  level2 *u_level2* R270 2.88
  level3 *u_level3* R90  80.64
  level4 *u_level4* R270 2.88
  result *u_result* R90  53.28
}
# The root stands under the columns from the west edge of level 2, pins facing south into the
# port region, so that the channels of levels 1 and 2 and of the result open into the port region.
set root_strip {root *u_root* R0 level2}
# keep-out round each macro as it stands in R0: west end, pin side, east end, back
set macro_halo {3.78 5.76 3.78 1.44}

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
set place_density 0.70
set signal_layers Metal2-Metal5
# In the channels' busiest band of release 2.0's routed partition the detailed router filled
# 56.9% of the Metal2 tracks and 85.0% of the Metal4 tracks with no violation, so global
# routing may count on 60% and 85% of them there (run lpm_domain-10).
set layer_adjustment {Metal2 0.4 Metal3 0.4 Metal4 0.15 Metal5 0.2}
# The walk paths from one level's read data to the next level's registers lost 0.2 to 0.3 ns
# between the clock tree stage's estimate and the routed wires, which cross the channels'
# busiest band, so placement and the clock tree aim 0.35 ns further (routed +0.005 ns at an
# aim of 0.05, +0.100 at 0.25 and +0.208 at 0.35, run lpm_domain-10).
set setup_margin 0.35
# The partition's core has room, and its walk paths between channels missed by up to 5% of
# the period after routing at the repair's default price of area (run lpm_domain-09). At high
# effort the repairs also take out port buffers that do not pay, which left test_scan_en
# unbuffered and short in hold in the shift mode, so they are kept.
set repair_effort {-effort high -area_per_period 10 -keep_port_buffers 1}

# clock tree and route, as at the other level
source flow/stages.tcl
# Four in five registers sit behind 92 clock gates, and the registers of one gate spread over
# a few hundred um, so leaves of 60 um held fewer than four sinks on average (2,062 buffers in
# release 2.0). Leaves as wide as channel B hold five, which takes 471 buffers and about a
# tenth of the power off the clock tree at the same routed slack. Leaves of 100 um and more
# left the routed setup slack near zero (run lpm_domain-10).
set cts_cluster_diameter 81
set boundary_partitions ""
set route_allow_congestion 0
set busy_band {1100 1300}

# scan enable tree (its cells as flow/stages.tcl gives them)
# The port buffer drives one trunk buffer for each region: the north band, the channels east of
# levels 1 and 3 and of the result, and the port region in three parts by x. A region takes the
# levels from the leaves up only while its trunk would otherwise drive more than its fanout.
# The trunks hang from a spine of buffers at most 450 um apart, since the port region's trunks
# lie up to 1.9 mm south of the port, which left one net with a slew of 1.7 ns.
set scan_enable_regions {
  north {north {*u_level* *u_result*} 1}
  A     {east *u_level1*}
  B     {east *u_level3*}
  C     {east *u_result*}
  port  {south {*u_level* *u_result*} 3}
}

# spare cells
# Every register lies within spare_radius of a cluster's centre on the final layout, and the
# cover is planned spare_margin closer to leave room for legalization. A circle of 95 um holds a
# hexagon of 23,400 um2, so the port region (822 x 675 um) takes about 24 clusters. A channel
# 53 to 81 um wide takes one every 170 um or so of its 784 um, and the north band one every
# 185 um, about 20 more. Registers at the regions' edges and the lattice's fit bring the cover to
# 56 clusters on release 2.1's placement, 7,900 um2 or 1.3% of the cell area. The busy band's
# rows are 80 to 95% full, so clusters there hold gates only.
set spare_radius 100
