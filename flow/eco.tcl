source flow/$::env(LEVEL)/load.tcl

open_stage $::env(ECO_IN) 1

# the routed wires' parasitics, as the final stage reads them
define_process_corner -ext_model_index 0 X
set fault_option [expr {$route_allow_congestion ? "-allow_connection_faults" : ""}]
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules {*}$fault_option
set spef [file rootname $::env(ECO_OUT)]_before.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
foreach corner {slow fast} {
  puts [format "before eco %s: setup %.3f hold %.3f" $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# cells as they stand, so that the nets of new and resized cells lose their wires
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
source flow/decaps.tcl
set decaps [record_decaps $decap_cells]

# Sign-off times the slow corner with 12% more capacitance than these nominal parasitics,
# so the repairs keep that much in hand.
remove_fillers
global_route -start_incremental
repair_design -cap_margin $eco_design_margin -slew_margin $eco_design_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: wires of $touched nets taken up"
global_route -end_incremental

# The decaps that the repairs' cells left free go back exactly where the wires were laid round
# them. Only plain fill goes into the rest, since a new decap could break Metal1 spacing to the
# wires.
restore_decaps $decaps $build/reports/[file rootname [file tail $::env(ECO_OUT)]]_decaps.rpt
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $build/reports/[file rootname [file tail $::env(ECO_OUT)]]_drc.rpt -droute_end_iter $route_iterations -verbose 1

write_db $::env(ECO_OUT)

report_scan_enable [file rootname [file tail $::env(ECO_OUT)]] {estimate_parasitics -global_routing}
