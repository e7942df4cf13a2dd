# clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.15
set hold_margin 0.05

# route
set boundary_diode sg13g2_antennanp
set boundary_diode_reach 80.0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set eco_hold_margin 0.05
set eco_setup_margin 0.2
set eco_design_margin 15
