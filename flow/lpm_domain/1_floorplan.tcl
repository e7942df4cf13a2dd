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

proc find_macro {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  error "floorplan: no macro matches $pattern"
}

# the macro's width and height as it stands
proc standing_size {inst orientation} {
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  if {[string match *90 $orientation] || $orientation eq "R270"} { return [list $height $width] }
  return [list $width $height]
}

proc on_sites {x} { return [expr {ceil($x / $::site_width - 1e-6) * $::site_width}] }

# columns from west to east, each on the site grid; the last space runs to the core's east edge
set x 0.0
set blocked_area 0.0
set column_height 0.0
foreach {name pattern orientation space} $macro_columns {
  set inst [find_macro $pattern]
  lassign [standing_size $inst $orientation] width height
  set column_x($name) [on_sites $x]
  set x [expr {$column_x($name) + $width + $space}]
  set column_height [expr {max($column_height, $height)}]
  lassign [oriented_halo $macro_halo $orientation] west south east north
  set blocked_area [expr {$blocked_area + ($width + $west + $east) * ($height + $south + $north)}]
}
set sites [expr {int(ceil($x / $site_width - 1e-6))}]
set core_width [expr {$sites * $site_width}]

lassign $root_strip root_name root_pattern root_orientation root_under
set root [find_macro $root_pattern]
lassign [standing_size $root $root_orientation] root_width root_height
lassign [oriented_halo $macro_halo $root_orientation] west south east north
set blocked_area [expr {$blocked_area + ($root_width + $west + $east) * ($root_height + $south + $north)}]

set free_area [expr {$cell_area * 100.0 / $utilization}]
set rows [expr {int(ceil(($free_area + $blocked_area) / $core_width / $row_height))}]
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

# The columns hang from the north band, on the row grid. The root stands under them, back to
# their feet, with the port region below it.
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_top [microns [$core yMax]]
set column_top [expr {$core_top - $north_band}]
set end_halo 0.0
foreach {name pattern orientation space} $macro_columns {
  lassign [oriented_halo $macro_halo $orientation] west south east north
  set end_halo [expr {max($end_halo, $north, $south)}]
}
set column_y [expr {$core_y + floor(($column_top - $end_halo - $column_height - $core_y) / $row_height) * $row_height}]

lassign [oriented_halo $macro_halo $root_orientation] root_west root_south root_east root_north
set root_y [expr {$core_y + floor(($column_y - $end_halo - $root_north - $root_height - $core_y) / $row_height) * $row_height}]
set port_region [expr {$root_y - $root_south - $core_y}]
puts [format "floorplan: columns from %.2f um, root at %.2f um, port region %.2f um" $column_y $root_y $port_region]
if {$port_region < 0.25 * $core_height} { error "floorplan: the port region is too low for the port logic" }

set placed {}
foreach {name pattern orientation space} $macro_columns {
  lappend placed [find_macro $pattern] [expr {$core_x + $column_x($name)}] $column_y $orientation
}
lappend placed $root [expr {$core_x + $column_x($root_under)}] $root_y $root_orientation
foreach {inst x y orientation} $placed {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# keep-outs, deepest on each pin side, and no rows under the macros
foreach inst $macros {
  lassign [oriented_halo $macro_halo [$inst getOrient]] west south east north
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - round($west * $dbu)}] [expr {[$box yMin] - round($south * $dbu)}] \
    [expr {[$box xMax] + round($east * $dbu)}] [expr {[$box yMax] + round($north * $dbu)}]
}
set least_halo [tcl::mathfunc::min {*}$macro_halo]
cut_rows -halo_width_x $least_halo -halo_width_y $least_halo -row_min_width [expr {4 * $row_height}]

# The rows of each channel, between the keep-outs of the pin sides that face it, for the
# supply straps that the channel needs of its own.
set channels {}
set previous ""
foreach {name pattern orientation space} $macro_columns {
  set inst [find_macro $pattern]
  lassign [oriented_halo $macro_halo $orientation] west south east north
  set box [$inst getBBox]
  if {$previous ne "" && [lindex $previous 1] > 2.0 * $least_halo} {
    lappend channels [list [lindex $previous 0] [expr {[microns [$box xMin]] - $west}]]
  }
  set previous [list [expr {[microns [$box xMax]] + $east}] $space]
}
if {[lindex $previous 1] > 2.0 * $least_halo} { lappend channels [list [lindex $previous 0] [microns [$core xMax]]] }

# power
source flow/lpm_domain/power.tcl

# pins, clear of the supply straps
source flow/lpm_domain/pins.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
report_design_area
