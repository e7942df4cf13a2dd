source flow/lpm_top/load.tcl
source flow/scan.tcl
source flow/spares.tcl

open_stage $build/1_floorplan.odb

file mkdir $build/reports

# a first placement gives the flops the places that order the top's own chains
global_placement -density $place_density
scan_stitch $scan_chains $scan_first_bit $scan_in $scan_out $scan_band_height $sync_first_stage $build/reports/2_place_scan.rpt

global_placement -timing_driven -incremental -density $place_density
place_spares
detailed_placement

# test_mode is held by case analysis, and its net gets a buffer tree all the same. The scan
# enable is left out, since its own tree is built next.
estimate_parasitics -placement
set scan_enable_net [get_nets -of_objects [get_ports $scan_enable]]
set_dont_touch $scan_enable_net
repair_design -case_ports
unset_dont_touch $scan_enable_net

build_scan_enable_tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
fix_spares

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $build/reports/2_place_paths.txt
report_checks -path_delay max -fields {fanout capacitance slew} > $build/reports/2_place_worst.txt
report_spares $build/reports/2_place_spares.rpt 2_place

write_db $build/2_place.odb
write_def $build/2_place.def

# a trial global route judges the floorplan; its routes are not kept
global_route -verbose -congestion_report_file $build/reports/2_place_congestion.rpt -allow_congestion

report_scan_enable 2_place {estimate_parasitics -placement} 0
