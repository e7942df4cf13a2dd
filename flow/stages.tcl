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
  if {[info exists ::repair_effort]} { set_opt_config {*}$::repair_effort }
  if {$behind_tree} { set_propagated_clock [all_clocks] }
  set_routing_layers -signal $::signal_layers
  foreach {layer adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# A keep-out is given as it lies round a macro in R0, pins south: west, south, east and north.
# This turns it with the macro, so that the pin side keeps its depth in any orientation.
proc oriented_halo {halo orientation} {
  lassign $halo west south east north
  switch -- $orientation {
    R0 { return [list $west $south $east $north] }
    MX { return [list $west $north $east $south] }
    MY { return [list $east $south $west $north] }
    R180 { return [list $east $north $west $south] }
    R90 { return [list $north $west $south $east] }
    R270 { return [list $south $east $north $west] }
    MXR90 { return [list $south $west $north $east] }
    MYR90 { return [list $north $east $south $west] }
  }
  error "oriented_halo: no orientation $orientation"
}

# the side that a macro's pins face: west, south, east or north
proc pin_side {inst} {
  set depths [oriented_halo {0 1 0 0} [$inst getOrient]]
  return [lindex {west south east north} [lsearch $depths 1]]
}
