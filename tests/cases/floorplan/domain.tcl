# floorplan
set utilization 10
set utilization_max 20
set frozen_outline {120.00 90.00}
set macro_columns {
  level1 *u_level1* R90  20.00
  level2 *u_level2* R270 2.88
  level3 *u_level3* R90  51.12
}
set root_strip {root *u_root* R0 level1}
set macro_halo {3.78 5.76 3.78 1.44}

# pins
set pin_sides {
  south {req* rsp*}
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
set signal_layers Metal2-Metal5
