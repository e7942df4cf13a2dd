source flow/$::env(LEVEL)/load.tcl

open_stage $build/2_place.odb

# tree, with leaves of at most eight sinks for the kit's fanout limit
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# The port budgets count from the registers' mean clock arrival, which exists only now,
# so the constraints are read again behind the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# hold at both corners, then setup
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

write_db $build/3_cts.odb
write_def $build/3_cts.def

estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
  puts [format "slack %s: setup %.3f hold %.3f" $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/3_cts_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/reports/3_cts_ends.rpt
report_clock_latency > $build/reports/3_cts_latency.rpt

report_scan_enable 3_cts {estimate_parasitics -placement}
