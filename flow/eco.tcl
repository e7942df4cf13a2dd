source flow/$::env(LEVEL)/load.tcl

open_stage $::env(ECO_IN) 1

# the routed wires' parasitics, as the final stage reads them
define_process_corner -ext_model_index 0 X
set fault_option [expr {$route_allow_congestion ? "-allow_connection_faults" : ""}]
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules {*}$fault_option
set spef [file rootname $::env(ECO_OUT)]_before.spef
write_spef $spef
read_corner_spef $spef
foreach corner {slow fast} {
  puts [format "before eco %s: setup %.3f hold %.3f" $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# cells as they stand, so that the nets of new and resized cells lose their wires
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
source flow/decaps.tcl
set decaps [record_decaps $decap_cells]

remove_fillers
global_route -start_incremental

# Hold pads on the paths that miss setup come out first, and the hold repair then pads again
# only the ends that need it. Pads at the partition's sts_clear pin served every end behind it
# and left its error counters 0.11 ns short of setup, which the setup repair could not mend
# around them (run lpm_domain-14).
set pads {}
foreach end [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $end points] {
    set cell [get_property [get_property $point pin] instance]
    set name [get_full_name $cell]
    if {[string match hold* $name] && [get_property [get_lib_cells -of_objects $cell] is_buffer] && $name ni $pads} {
      lappend pads $name
    }
  }
}
# the nets on both sides of each pad, of which one stays and takes the other's pins
set pad_nets {}
foreach name $pads {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend pad_nets [$net getName] }
  }
}
if {[llength $pads]} { remove_buffers [get_cells $pads] }
puts "eco: [llength $pads] hold pads taken off paths that miss setup: [lrange $pads 0 9]"

# The repairs keep a margin for the nets that they change, whose wires they estimate.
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
foreach name [lsort -unique $pad_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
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
