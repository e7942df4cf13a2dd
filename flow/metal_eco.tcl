# A metal-only change on the final database, made with spare cells: no cell is added, moved or
# removed, the wires of the nets whose pins change are taken up and routed again, and the
# router may move a neighbour's wires to make room.
#
# The change is a demonstration that keeps the function: the two spare inverters of one
# cluster go in series before the data pin of a register near it, so the changed layout is
# signed off against the same RTL. A real change connects the cluster's gates to the patch
# that the new RTL needs in the same way.
#
# Reads BASE (the final database), writes $build/4_eco.odb for the final stage, and a report.
source flow/$::env(LEVEL)/load.tcl
source flow/spares.tcl

open_stage $::env(BASE) 1
# the cluster whose two inverters the change takes, and how far from it the register may lie (um)
set metal_eco_cluster $::env(METAL_ECO_CLUSTER)
set metal_eco_reach $::env(METAL_ECO_REACH)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/reports/metal_eco.rpt w]

# timing before the change, on the final database's parasitics
read_spef -corner slow $::env(BASE_SPEF)
read_spef -corner fast $::env(BASE_SPEF)
foreach corner {slow fast} {
  puts $report [format "before: %s setup %.3f hold %.3f" $corner [sta::worst_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

# the cluster and its two inverters
set clusters [spare_clusters $block]
if {![dict exists $clusters $metal_eco_cluster]} { error "metal_eco: no spare cluster $metal_eco_cluster" }
set inverters [lmap name {1 2} {
  set inst [$block findInst spare_${metal_eco_cluster}_inv_$name]
  if {$inst eq "NULL"} { error "metal_eco: cluster $metal_eco_cluster has no inverter $name" }
  set inst
}]
lassign [cluster_centre [dict get $clusters $metal_eco_cluster]] cx cy

# The register: of those within metal_eco_reach of the cluster, the one whose data pin keeps
# the most setup slack at the slow corner, so that two inverters' delay costs no margin.
set best ""
foreach inst [$block getInsts] {
  if {![is_register $inst]} { continue }
  lassign [inst_centre $inst] x y
  set distance [expr {hypot($x - $cx, $y - $cy) / $dbu}]
  if {$distance > $metal_eco_reach} { continue }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} { continue }
  set pin [get_pins [$inst getName]/D]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { continue }
  if {$best eq "" || $slack > $best_slack} {
    set best $inst
    set best_slack $slack
    set best_distance $distance
  }
}
if {$best eq ""} { error "metal_eco: no register with a timed data pin within $metal_eco_reach um of cluster $metal_eco_cluster" }
set data [$best findITerm D]
set net [$data getNet]
puts $report [format "register %s, %.1f um from cluster %d, data pin setup slack %s ns (slow), net %s" \
  [$best getName] $best_distance $metal_eco_cluster $best_slack [$net getName]]

# The spares' inputs leave the tie net, the register's data pin leaves its net, and the
# inverters go between. Only the wires of the nets whose pins change are taken up.
global_route -start_incremental
set tie_net [[[lindex $inverters 0] findITerm A] getNet]
foreach inst $inverters { $inst setDoNotTouch 0 }
$tie_net setDoNotTouch 0
set first [odb::dbNet_create $block metal_eco_1]
set second [odb::dbNet_create $block metal_eco_2]
lassign $inverters inv1 inv2
[$inv1 findITerm A] disconnect
[$inv1 findITerm A] connect $net
[$inv1 findITerm Y] connect $first
[$inv2 findITerm A] disconnect
[$inv2 findITerm A] connect $first
[$inv2 findITerm Y] connect $second
$data disconnect
$data connect $second
foreach inst $inverters { $inst setDoNotTouch 1 }
$tie_net setDoNotTouch 1

set touched {}
foreach changed [list $net $tie_net $first $second] {
  lappend touched [$changed getName]
  if {[$changed getWire] ne "NULL"} { odb::dbWire_destroy [$changed getWire] }
}
puts $report "nets whose pins changed: [join $touched {, }]"
global_route -end_incremental
detailed_route -output_drc $build/reports/metal_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
close $report
write_db $build/4_eco.odb
