source flow/$::env(LEVEL)/load.tcl
source flow/spares.tcl

read_db $build/4_eco.odb
# behind the tree the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics from the routed wires. A level that went to detailed routing with congestion
# left router violations, and its shorts would otherwise stop the extraction.
define_process_corner -ext_model_index 0 X
set fault_option [expr {$route_allow_congestion ? "-allow_connection_faults" : ""}]
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules {*}$fault_option
write_spef $build/5_final.spef
read_corner_spef $build/5_final.spef

write_db $build/5_final.odb
write_def $build/5_final.def
write_verilog $build/5_final.v

report_design_area
foreach corner {slow fast} {
  puts [format "slack %s: setup %.3f hold %.3f" $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_final_electrical.rpt
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/5_final_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/reports/5_final_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $build/reports/5_final_worst.rpt
report_spares $build/reports/5_final_spares.rpt 5_final

report_scan_enable 5_final {
  read_corner_spef $build/5_final.spef
}
