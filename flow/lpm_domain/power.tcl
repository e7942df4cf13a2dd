add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails and full-height TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Each column takes a VDD strap over the array supply pins (VDDARRAY!), which cover the back
# three fifths of the macro, one over the short VDD! pins on its pin side, and a VSS strap
# between them. A VDD and VSS pair over the rows of each channel feeds the channel's rails,
# which the columns' Metal1 obstructions cut off from every other strap.
set straps {}
foreach {name pattern orientation space} $macro_columns {
  set inst [find_macro $pattern]
  set box [$inst getBBox]
  set array [[$inst findITerm VDDARRAY!] getBBox]
  set array_x [expr {([microns [$array xMin]] + [microns [$array xMax]]) / 2.0}]
  if {[pin_side $inst] eq "east"} {
    set pin_x [expr {([microns [$array xMax]] + [microns [$box xMax]]) / 2.0}]
  } else {
    set pin_x [expr {([microns [$box xMin]] + [microns [$array xMin]]) / 2.0}]
  }
  lappend straps VDD $array_x VDD $pin_x VSS [expr {($array_x + $pin_x) / 2.0}]
}
foreach channel $channels {
  lassign $channel west east
  lappend straps VDD [expr {$west + ($east - $west) / 3.0}] VSS [expr {$east - ($east - $west) / 3.0}]
}
foreach {net centre} $straps {
  set offset [expr {$site_width * round(($centre - $core_x) / $site_width)}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $core_width -offset $offset \
    -nets $net -number_of_straps 1 -extend_to_boundary
}

# Metal5 straps cross the root's Metal4 supply pins, which run north-south
define_pdn_grid -name root -macro -cells [lindex $sram_masters 1] -grid_over_boundary
add_pdn_stripe -grid root -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2.0}]
add_pdn_connect -grid root -layers {Metal4 Metal5}
add_pdn_connect -grid root -layers {Metal5 TopMetal1}

# In the columns the Metal4 supply pins run east-west under the TopMetal1 straps, which meet
# them with stacked vias
define_pdn_grid -name columns -macro -cells [lindex $sram_masters 0] -grid_over_boundary
add_pdn_connect -grid columns -layers {Metal4 TopMetal1}

pdngen
