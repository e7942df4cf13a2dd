source flow/$::env(LEVEL)/load.tcl

open_stage $build/3_cts.odb 1

source flow/boundary_diodes.tcl
boundary_diodes $boundary_diode $boundary_partitions $boundary_diode_reach $build/reports/4_route_diodes.rpt
global_connect

# A level whose global route still overflows goes on to detailed routing only where its
# settings say so, and its router violations are then listed as open.
set congestion_option [expr {$route_allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_iterations 50 -verbose {*}$congestion_option \
  -congestion_report_file $build/reports/4_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# antennas, then decaps and fill before the wires so that both are clean
repair_antennas -iterations 5 -ratio_margin 20
source flow/decaps.tcl
insert_decaps $decap_cells $decap_spare_margin $build/reports/4_route_decaps.rpt
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $build/reports/4_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build/reports/4_route_antennas.rpt

write_db $build/4_route.odb
write_def $build/4_route.def

report_scan_enable 4_route {estimate_parasitics -global_routing}
