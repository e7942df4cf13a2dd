source flow/lpm_top/load.tcl
source flow/scan.tcl

read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/$store_master.lef
read_lef $::env(PARTITION_LEF)
read_verilog $build/synth.v
link_design lpm_top
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set tech [ord::get_db_tech]

scan_swap $scan_enable

# a buffer between every port and the partition pin or logic behind it
buffer_ports -buffer_cell $port_buffer

# partitions and route stores
proc instances {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set partitions [instances $partition_pattern $partition_master]
set stores [instances $store_pattern $store_master]
if {[llength $partitions] != 4 || [llength $stores] != 4} {
  error "floorplan: [llength $partitions] partitions and [llength $stores] route stores found"
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_object $found }
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set store_width [microns [[[lindex $stores 0] getMaster] getWidth]]
set store_height [microns [[[lindex $stores 0] getMaster] getHeight]]
lassign $macro_halo halo_west halo_south halo_east halo_north

# outline: width from the partitions abreast, height from the top's own cells at the target utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set pitch [expr {ceil(($partition_width + $partition_gap) / $site_width) * $site_width}]
set sites [expr {int(ceil((3 * $pitch + $partition_width + $east_margin) / $site_width))}]
set die_width [expr {$sites * $site_width}]
set core_bottom $row_height
set buffer_strip_height [expr {$core_bottom + $buffer_strip_rows * $row_height}]

# Rows lie only in the strip and in the channel between the partitions and the store band,
# since the keep-outs close the gaps between partitions and the east margin carries rails only.
# The strip holds the port buffers alone, and the channel is as tall as the other cells need
# at the target utilization of its rows.
set strip_cells 0.0
foreach bterm [$block getBTerms] {
  if {![string match req* [$bterm getName]] && ![string match rsp* [$bterm getName]]} { continue }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    set strip_cells [expr {$strip_cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set margin_west [expr {3 * $pitch + $partition_width + $halo_east}]
set band_height [expr {$store_pin_keepout + $store_height + $halo_north}]
set channel [expr {($cell_area - $strip_cells) * 100.0 / $row_utilization / $margin_west}]
set partition_top [expr {$buffer_strip_height + $partition_clearance + $partition_height + $halo_north}]
set rows [expr {int(ceil(($partition_top + $channel + $band_height - $core_bottom) / $row_height))}]
set die_height [expr {$core_bottom + $rows * $row_height}]
puts [format "floorplan: cell area %.0f um2, %.0f of it in the strip, die %.2f x %.2f um, %.3f mm2, aspect %.2f" \
  $cell_area $strip_cells $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]

# the core starts a row above the edge, so that the lowest rail and its vias keep clear of the pins
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 $core_bottom $die_width $die_height]

# The kit's tracks miss the cells' grid, so the five lower layers take the site pitch in x and
# the row pitch in y. In x they keep the partition's own offset, so that each port pin lies
# exactly under its partition pin.
foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
  if {[string match req* [$mterm getName]]} { set partition_pin [$mterm getBBox] }
}
set track_offset [expr {fmod(([$partition_pin xMin] + [$partition_pin xMax]) / 2.0 / [$block getDbUnitsPerMicron], $site_width)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $site_width -y_pitch 0.42 -x_offset $track_offset -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

# partitions abreast along the south edge, over the port buffer strip; the strip's top rail
# keeps clear of them
set partition_y [expr {$buffer_strip_height + $partition_clearance}]
set index 0
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list [expr {$index * $pitch}] $partition_y] -orientation $macro_orientation -exact
  $inst setPlacementStatus FIRM
  incr index
}

# route store d above partition d, pins facing south into the engine's channel
set store_y [expr {$core_bottom + floor(($die_height - $core_bottom - $halo_north - $store_height) / $row_height) * $row_height}]
set index 0
foreach inst $stores {
  set x [expr {$index * $pitch + round(($partition_width - $store_width) / 2.0 / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $store_y] -orientation $macro_orientation -exact
  $inst setPlacementStatus FIRM
  incr index
}

# keep-outs round the macros, deeper under the stores, whose pins need room; the east margin
# carries supply rails only
foreach inst [concat $partitions $stores] {
  set box [$inst getBBox]
  set south [expr {$inst in $stores ? $store_pin_keepout : $halo_south}]
  odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $halo_west]}] [expr {[$box yMin] - [dbu $south]}] \
    [expr {[$box xMax] + [dbu $halo_east]}] [expr {[$box yMax] + [dbu $halo_north]}]
}
odb::dbBlockage_create $block [dbu $margin_west] 0 [dbu $die_width] [dbu $die_height]
cut_rows -halo_width_x $halo_west -halo_width_y [expr {$partition_clearance / 2.0}] -row_min_width 10

# no rows in the store band, which the sizing above leaves out
set band_bottom [dbu [expr {$store_y - $store_pin_keepout}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $band_bottom} { odb::dbRow_destroy $row }
}

# The core clock mux stands at the west end of the north band, where clk_core enters. The top's
# own registers and the partitions' clock pins all lie along that band, so the tree stays in
# rows and never has to cross a partition.
set mux_y [expr {$core_bottom + ceil(($partition_top - $core_bottom) / $row_height) * $row_height}]
set mux_orientation ""
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [dbu $mux_y] && [[$row getBBox] xMin] == 0} { set mux_orientation [$row getOrient] }
}
if {$mux_orientation eq ""} { error "floorplan: no row at the west end of the band for the clock mux" }
foreach inst [$block getInsts] {
  if {![string match $clock_mux_pattern [$inst getName]]} { continue }
  $inst setOrient $mux_orientation
  $inst setLocation 0 [dbu $mux_y]
  $inst setPlacementStatus FIRM
}

# pins
source flow/lpm_top/pins.tcl

# the port buffers stay in the strip under the partitions
set strip [odb::dbRegion_create $block buffer_strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip 0 0 [dbu $die_width] [dbu $buffer_strip_height]
set buffers [odb::dbGroup_create $strip buffer_strip]
set strip_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set bpin [lindex [$bterm getBPins] 0]
  if {[microns [[$bpin getBBox] yMin]] > 0} { continue }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $port_buffer} {
      $buffers addInst $inst
      incr strip_count
    }
  }
}
puts "floorplan: $strip_count port buffers kept in the strip"

# power
source flow/lpm_top/power.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
report_design_area
