source flow/lpm_domain/load.tcl
source flow/scan.tcl
source flow/lpm_domain/anchors.tcl
source flow/lpm_domain/regions.tcl
source flow/spares.tcl

open_stage $build/1_floorplan.odb

file mkdir $build/reports

anchor_flops $anchor_patterns $anchor_rows [lindex $macro_halo 1] $build/reports/2_place_anchors.rpt
anchor_band $north_anchor_patterns [lindex $macro_halo 1] $build/reports/2_place_anchors.rpt

# a first placement gives the flops the places that order the chains
global_placement -density $place_density
scan_stitch $scan_chains $scan_first_bit $scan_in $scan_out $scan_band_height $sync_first_stage $build/reports/2_place_scan.rpt

keep_south $south_patterns [lindex $root_strip 1] [lindex $macro_halo 1]

global_placement -timing_driven -incremental -density $place_density
place_spares

# ports and limits
estimate_parasitics -placement
buffer_ports
repair_design

# The scan enable tree is placed here, so that setup repair and legalization take it in.
build_scan_enable_tree
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement
fix_spares

write_db $build/2_place.odb
write_def $build/2_place.def

# reports
estimate_parasitics -placement
report_design_area
report_cell_usage > $build/reports/2_place_cells.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/2_place_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $build/reports/2_place_worst.rpt
report_spares $build/reports/2_place_spares.rpt 2_place
source flow/lpm_domain/crossings.tcl

# global route as a probe of the floorplan; its routes are not kept
global_route -allow_congestion -verbose -congestion_report_file $build/reports/2_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3

report_scan_enable 2_place {estimate_parasitics -placement} 0
