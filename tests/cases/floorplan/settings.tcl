# floorplan
set utilization 0
set utilization_max 100
set frozen_outline {960.00 600.00}
set partition_pattern u_domain*
set partition_channel_max 40.0
set macro_orientation R0
set macro_halo {4.8 0 4.8 3.78}

# pins
set pin_sides {
  south {req*}
  north {test_*}
}

# scan
set scan_chains 1
set scan_enable test_scan_en
set scan_in test_scan_in
set scan_out test_scan_out
set scan_first_bit 0
set sync_first_stage *stage1*

# place
set signal_layers Metal2-TopMetal1
