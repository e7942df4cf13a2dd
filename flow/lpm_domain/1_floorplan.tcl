source flow/lpm_domain/load.tcl
source flow/scan.tcl

read_verilog $build/synth.v
link_design lpm_domain
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# scan flops first, so that the core is sized for them
scan_swap $scan_enable

# core size from the cell area
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_object $found }
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]
set west_halo [lindex $macro_halo 0]
set south_halo [lindex $macro_halo 1]
set east_halo [lindex $macro_halo 2]
set north_halo [lindex $macro_halo 3]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

set macro_width 0.0
set halo_area 0.0
foreach inst $macros {
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set macro_width [expr {max($macro_width, $width)}]
  set halo_area [expr {$halo_area + ($width + $west_halo + $east_halo) * ($height + $south_halo + $north_halo)}]
}

set sites [expr {int(ceil(($west_halo + $macro_width + $corridor_width) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set free_area [expr {$cell_area * 100.0 / $utilization}]
set rows [expr {int(ceil(($free_area + $halo_area) / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cell area %.0f um2, core %.2f x %.2f um, %d rows" $cell_area $core_width $core_height $rows]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin

# the kit's tracks miss the cells' grid, so all five routing layers take the site pitch in x and the row pitch in y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

# macros, south to north, each with the gap above it; a strip in MX faces its pins north
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_top [microns [$core yMax]]
set macro_x [expr {$core_x + ceil($west_halo / $site_width) * $site_width}]

foreach {strip pattern orientation gap} $macro_stack {
  set inst [lindex [lsearch -inline -all -glob -index 0 [lmap m $macros {list [$m getName] $m}] $pattern] 0 1]
  if {$inst eq ""} { error "floorplan: no macro matches $pattern" }
  set strip_inst($strip) $inst
}

# the larger keep-out lies on the pin side
proc strip_halos {orientation} {
  lassign $::macro_halo west south east north
  if {$orientation eq "MX"} { return [list $north $south] }
  return [list $south $north]
}

set stack_height $north_band
foreach {strip pattern orientation gap} $macro_stack {
  set master [$strip_inst($strip) getMaster]
  set stack_height [expr {$stack_height + $gap + [microns [$master getHeight]] + $south_halo + $north_halo}]
}
set port_region [expr {$core_top - $core_y - $stack_height}]
puts [format "floorplan: port region %.2f um" $port_region]
if {$port_region < 4 * $channel_height} { error "floorplan: the port region is too low for the port logic" }

# strips stand on the row grid, so the channels between them hold whole rows
set y [expr {$core_y + $port_region}]
foreach {strip pattern orientation gap} $macro_stack {
  set inst $strip_inst($strip)
  lassign [strip_halos $orientation] below above
  set macro_y [expr {$core_y + ceil(($y + $below - $core_y) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set strip_halo([$inst getName]) [list $below $above]
  set y [expr {$macro_y + [microns [[$inst getMaster] getHeight]] + $above + $gap}]
}

# keep-outs, and no rows under the macros
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($west_halo * $dbu)}]
  lassign $strip_halo([$inst getName]) below above
  set y0 [expr {[$box yMin] - round($below * $dbu)}]
  set x1 [expr {[$box xMax] + round($east_halo * $dbu)}]
  set y1 [expr {[$box yMax] + round($above * $dbu)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
cut_rows -halo_width_x $west_halo -halo_width_y $north_halo


# power
source flow/lpm_domain/power.tcl

# pins, clear of the supply straps
source flow/lpm_domain/pins.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
report_design_area
