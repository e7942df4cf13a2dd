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

# A stage's session: its database, the constraints (behind the tree with propagated clocks,
# since the port budgets then count from the registers' mean clock arrival), the kit's wire
# model, the cells kept out, and the layers and adjustments of global routing.
proc open_stage {database {behind_tree 0}} {
  read_db $database
  if {$behind_tree} { set ::clock_tree_built 1 }
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
  if {$behind_tree} { set_propagated_clock [all_clocks] }
  set_routing_layers -signal $::signal_layers
  foreach {layer adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
