# clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.15
set hold_margin 0.05

# route
set boundary_diode sg13g2_antennanp
set boundary_diode_reach 80.0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set eco_hold_margin 0.05
set eco_setup_margin 0.2
set eco_design_margin 15

# Sign-off reads the extracted parasitics with their capacitance scaled to 1.12 at the slow
# corner and 0.88 at the fast one (its SPEF's C_UNIT), and a weak cell that drives a long wire
# at a high slew gains far more than 12% of delay from that: 0.63 ns on one path of the
# partition whose nominal reading kept 0.31 ns (run lpm_domain-14). The stages on routed
# wires therefore read each corner's parasitics as sign-off does.
set corner_cap_scale {slow 1.12 fast 0.88}
proc read_corner_spef {spef} {
  foreach {corner scale} $::corner_cap_scale {
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
      error "read_corner_spef: $spef has no C_UNIT line of 1 PF"
    }
    set scaled [file rootname $spef]_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file $text
    close $file
    read_spef -corner $corner $scaled
  }
}

# decap cells in the free sites before detailed routing, largest first
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
# Each spare cell cluster keeps fill alone within this margin (um) of its cells, more than a
# row on every side, so that a metal-only change finds Metal1 room beside them.
set decap_spare_margin 5.0
# Peak power for the droop estimate in mW: a partition and the whole block from release 2.1's
# sign-off (run signoff-07), and the SRAMs' share of a partition from the plan (section Power).
set decap_power {partition 60.55 sram 37.0 block 285.63}
set decap_power_source "release 2.1's sign-off power, run signoff-07"
# supply in V and clock in MHz
set decap_droop_supply {1.2 150.0}

# spare cell clusters, for a level whose settings give spare_radius: every register within
# that radius (um) of a cluster's centre, planned spare_margin closer; a cluster in a level's
# busy band holds gates only
set spare_margin 5
set spare_registers {sg13g2_sdf* sg13g2_df* sg13g2_dl[lh]*}
set spare_cluster {
  inv   sg13g2_inv_1     2
  nand2 sg13g2_nand2_1   2
  nor2  sg13g2_nor2_1    2
  aoi21 sg13g2_a21oi_1   1
  mux2  sg13g2_mux2_1    1
  buf   sg13g2_buf_1     1
  flop  sg13g2_sdfrbpq_1 1
  tie   sg13g2_tielo     1
}
# derived in a scope of its own, so that no loop variable is left behind in the stage
set spare_gate_cluster [apply {{cluster} {
  set gates {}
  foreach {kind master count} $cluster {
    if {$kind ne "flop"} { lappend gates $kind $master $count }
  }
  return $gates
}} $spare_cluster]

# scan enable tree, at both levels: the port's buffer, each region's trunk and its fanout, the
# spine's repeater and its greatest step in um, and the levels from the leaves up with their
# fanout; each level's settings give the regions
set scan_enable_port_buffer sg13g2_buf_16
set scan_enable_trunk {sg13g2_buf_16 8}
set scan_enable_spine {sg13g2_buf_16 450}
set scan_enable_levels {
  leaf   sg13g2_buf_4 8
  branch sg13g2_buf_8 8
  limb   sg13g2_buf_8 8
}

# The channels' busiest band, from and to in um, where a level has one: decaps keep off it,
# since the router needs the Metal1 room that their supply shapes take, and spare clusters
# there hold gates only.
set busy_band {}

# channels: the gaps wider than 20 um between the turned macros and east of the last, as
# {x0 y0 x1 y1} in dbu from west to east
proc macro_channels {block} {
  set columns {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box dy] > [$box dx]} {
      lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set columns [lsort -integer -index 0 $columns]
  set channels {}
  set edges [concat [lrange $columns 1 end] [list [list [[$block getCoreArea] xMax]]]]
  foreach column $columns next $edges {
    lassign $column x0 y0 x1 y1
    if {[lindex $next 0] - $x1 > 20 * [$block getDbUnitsPerMicron]} {
      lappend channels [list $x1 $y0 [lindex $next 0] $y1]
    }
  }
  return $channels
}

# hard placement blockages as {x0 y0 x1 y1} in dbu
proc hard_blockages {block} {
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# the channels cut to the busy band, empty where the level has none
proc busy_band_boxes {block} {
  if {![llength $::busy_band]} { return {} }
  set dbu [$block getDbUnitsPerMicron]
  lassign $::busy_band low high
  set boxes {}
  foreach channel [macro_channels $block] {
    lassign $channel x0 y0 x1 y1
    lappend boxes [list $x0 [expr {max($y0, round($low * $dbu))}] $x1 [expr {min($y1, round($high * $dbu))}]]
  }
  if {![llength $boxes]} { error "busy band: a band is set, but no channel lies between turned macros" }
  return $boxes
}

# A stage's session: its database, the constraints (behind the tree with propagated clocks,
# since the port budgets then count from the registers' mean clock arrival), the kit's wire
# model, the cells kept out, and the layers and adjustments of global routing.
proc open_stage {database {behind_tree 0}} {
  read_db $database
  if {$behind_tree} { set ::clock_tree_built 1 }
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
  if {[info exists ::repair_effort]} { set_opt_config {*}$::repair_effort }
  if {$behind_tree} { set_propagated_clock [all_clocks] }
  set_routing_layers -signal $::signal_layers
  foreach {layer adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# A keep-out is given as it lies round a macro in R0, pins south: west, south, east and north.
# This turns it with the macro, so that the pin side keeps its depth in any orientation.
proc oriented_halo {halo orientation} {
  lassign $halo west south east north
  switch -- $orientation {
    R0 { return [list $west $south $east $north] }
    MX { return [list $west $north $east $south] }
    MY { return [list $east $south $west $north] }
    R180 { return [list $east $north $west $south] }
    R90 { return [list $north $west $south $east] }
    R270 { return [list $south $east $north $west] }
    MXR90 { return [list $south $west $north $east] }
    MYR90 { return [list $north $east $south $west] }
  }
  error "oriented_halo: no orientation $orientation"
}

# the side that a macro's pins face: west, south, east or north
proc pin_side {inst} {
  set depths [oriented_halo {0 1 0 0} [$inst getOrient]]
  return [lindex {west south east north} [lsearch $depths 1]]
}

# buffer, inverter or neither, by the master's Liberty cell
proc repeater_kind {master} {
  set name [$master getName]
  if {![dict exists $::repeater_kinds $name]} {
    set kind ""
    set cell [lindex [get_lib_cells -quiet $name] 0]
    if {$cell ne ""} {
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      }
    }
    dict set ::repeater_kinds $name $kind
  }
  return [dict get $::repeater_kinds $name]
}
set repeater_kinds [dict create]

# The buffers and inverters that a net reaches, and the input pins beyond them, each with 1
# where an odd number of inverters lies before it.
proc repeater_cone {net} {
  set repeaters {}
  set sinks {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set kind [repeater_kind [$inst getMaster]]
      if {$kind eq ""} {
        lappend sinks $iterm $parity
        continue
      }
      lappend repeaters $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {$kind eq "inverter" ? !$parity : $parity}]
        }
      }
    }
  }
  return [list $repeaters $sinks]
}

# Splits points {x y item} into groups of at most $size, each cut across the longer side of
# its set, so that the groups stay compact.
proc cluster_points {points size} {
  set count [llength $points]
  if {$count <= $size} { return [list $points] }
  set groups [expr {($count + $size - 1) / $size}]
  set lower [expr {$groups / 2}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set split [expr {round(double($count) * $lower / $groups)}]
  set split [expr {max($split, $count - ($groups - $lower) * $size)}]
  set split [expr {min($split, $lower * $size)}]
  return [concat [cluster_points [lrange $sorted 0 [expr {$split - 1}]] $size] \
    [cluster_points [lrange $sorted $split end] $size]]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {round(double($x) / $count)}] [expr {round(double($y) / $count)}]]
}

# A buffer centred on x y (dbu), with a new net on its output, named apart from the buffer,
# since netlist readers refuse a cell and a net of one name. Returns the instance, its
# input pin and the net.
proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return [list $inst $input $net]
}

# The planned scan enable tree, built in place of the repeaters that the repairs left on the
# port's net. Every pin must take the scan enable true. The tree is dont_touch afterwards,
# except the port net and the nets into partition pins, which the boundary diodes join later.
proc build_scan_enable_tree {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set port_term [$block findBTerm $::scan_enable]
  set port_net [$port_term getNet]

  # pins, and the repeaters before them taken out
  lassign [repeater_cone $port_net] repeaters sinks
  set pins {}
  foreach {iterm parity} $sinks {
    if {$parity} { error "[[$iterm getInst] getName] takes $::scan_enable inverted" }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "[[$iterm getInst] getName] has no place" }
    lappend pins [list $x $y $iterm]
    $iterm disconnect
  }
  set old_nets {}
  foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend old_nets [$iterm getNet] }
    }
  }
  foreach inst $repeaters { odb::dbInst_destroy $inst }
  foreach net $old_nets { odb::dbNet_destroy $net }
  puts "scan enable: [llength $repeaters] repeaters taken out, [llength $pins] pins"

  # regions, from the macros as placed
  set areas {}
  set pin_regions {}
  foreach {name spec} $::scan_enable_regions {
    set rule [lassign $spec kind]
    set macros {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} { continue }
      foreach pattern [lindex $rule 0] {
        if {[string match $pattern [$inst getName]]} {
          lappend macros $inst
          break
        }
      }
    }
    if {$kind ne "pins" && ![llength $macros]} { error "scan enable region $name: no macro matches [lindex $rule 0]" }
    switch $kind {
      north - south {
        set parts [lindex $rule 1]
        if {$kind eq "north"} {
          set bottom [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
          set top [$core yMax]
        } else {
          set bottom [$core yMin]
          set top [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
        }
        set width [expr {double([$core dx]) / $parts}]
        for {set part 0} {$part < $parts} {incr part} {
          set part_name [expr {$parts > 1 ? "$name[expr {$part + 1}]" : $name}]
          dict set areas $part_name [list [expr {round([$core xMin] + $part * $width)}] $bottom \
            [expr {round([$core xMin] + ($part + 1) * $width)}] $top]
        }
      }
      east {
        set box [[lindex $macros 0] getBBox]
        set east [$core xMax]
        foreach inst [$block getInsts] {
          set other [$inst getBBox]
          if {[[$inst getMaster] isBlock] && [$other xMin] >= [$box xMax] && [$other yMin] < [$box yMax]
              && [$other yMax] > [$box yMin]} {
            set east [expr {min($east, [$other xMin])}]
          }
        }
        dict set areas $name [list [$box xMax] [$box yMin] $east [$box yMax]]
      }
      pins { lappend pin_regions [lindex $rule 0] }
      default { error "scan enable region $name: no kind $kind" }
    }
  }

  # Each pin joins the region that holds it, a pin of a listed instance a region of its own,
  # and a pin outside every region the nearest.
  set members {}
  set strays 0
  foreach pin $pins {
    lassign $pin x y iterm
    set inst_name [[$iterm getInst] getName]
    set own 0
    foreach pattern $pin_regions {
      if {[string match $pattern $inst_name]} { set own 1 }
    }
    if {$own} {
      dict lappend members $inst_name $pin
      continue
    }
    set nearest ""
    foreach {name area} $areas {
      lassign $area x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $name
        set nearest_distance $distance
      }
    }
    if {$nearest_distance > 0} { incr strays }
    dict lappend members $nearest $pin
  }

  # A trunk buffer for each region, then leaves of at most their fanout at their pins'
  # centroid and branches over them, added from the leaves up while the trunk would otherwise
  # drive more than its own fanout.
  lassign $::scan_enable_trunk trunk_master trunk_fanout
  set tree_insts {}
  set tree_nets {}
  set counts [dict create port 1 spine 0 trunk 0]
  set trunks {}
  foreach {region nodes} $members {
    set depth 0
    foreach {level master fanout} $::scan_enable_levels {
      if {[llength $nodes] <= $trunk_fanout} { break }
      set parents {}
      set index 0
      foreach group [cluster_points $nodes $fanout] {
        lassign [centroid $group] x y
        lassign [place_buffer scan_enable_${region}_${level}_$index $master $x $y] inst input net
        foreach node $group { [lindex $node 2] connect $net }
        lappend parents [list $x $y $input]
        lappend tree_insts $inst
        lappend tree_nets $net
        dict incr counts $level
        incr index
      }
      set nodes $parents
      incr depth
    }
    if {[llength $nodes] > $trunk_fanout} {
      error "scan enable region $region: [llength $nodes] branches for a trunk of fanout $trunk_fanout"
    }
    lassign [centroid $nodes] x y
    lassign [place_buffer scan_enable_${region}_trunk $trunk_master $x $y] inst input net
    foreach node $nodes { [lindex $node 2] connect $net }
    lappend tree_insts $inst
    if {![[[[lindex $nodes 0 2] getInst] getMaster] isBlock]} { lappend tree_nets $net }
    dict incr counts trunk
    lappend trunks [list $x $y $input $depth]
    puts "scan enable region $region: [llength [dict get $members $region]] pins, trunk and $depth levels"
  }

  # port buffer
  set port_box [[lindex [$port_term getBPins] 0] getBBox]
  set port_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set port_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  lassign [place_buffer scan_enable_port $::scan_enable_port_buffer $port_x $port_y] port_buffer port_input port_output
  $port_input connect $port_net
  lappend tree_insts $port_buffer
  lappend tree_nets $port_output
  set taps [list [list $port_x $port_y $port_output]]

  # Where the level sets a spine, its buffers stand at even steps on the line from the port
  # buffer to the farthest trunk, so that no net runs across the die. Each trunk takes the
  # nearest of the port buffer and the spine buffers.
  if {[info exists ::scan_enable_spine]} {
    lassign $::scan_enable_spine spine_master spine_step
    set step [expr {$spine_step * [$block getDbUnitsPerMicron]}]
    set far_x $port_x
    set far_y $port_y
    foreach trunk $trunks {
      lassign $trunk x y
      if {abs($x - $port_x) + abs($y - $port_y) > abs($far_x - $port_x) + abs($far_y - $port_y)} {
        set far_x $x
        set far_y $y
      }
    }
    set steps [expr {int(ceil((abs($far_x - $port_x) + abs($far_y - $port_y)) / $step))}]
    set previous $port_output
    for {set index 1} {$index <= $steps} {incr index} {
      set x [expr {round($port_x + double($far_x - $port_x) * $index / $steps)}]
      set y [expr {round($port_y + double($far_y - $port_y) * $index / $steps)}]
      lassign [place_buffer scan_enable_spine_$index $spine_master $x $y] inst input net
      $input connect $previous
      lappend tree_insts $inst
      lappend tree_nets $net
      lappend taps [list $x $y $net]
      dict incr counts spine
      set previous $net
    }
  }

  set stages 0
  foreach trunk $trunks {
    lassign $trunk x y input depth
    set nearest 0
    set nearest_distance ""
    set index 0
    foreach tap $taps {
      set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    $input connect [lindex $taps $nearest 2]
    set stages [expr {max($stages, $nearest + $depth + 2)}]
  }

  set worst_fanout 0
  foreach net $tree_nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr fanout }
    }
    set worst_fanout [expr {max($worst_fanout, $fanout)}]
  }
  foreach tap $taps {
    set fanout [llength [lmap iterm [[lindex $tap 2] getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set iterm
    }]]
    if {$fanout > $trunk_fanout} {
      error "scan enable: [[lindex $tap 2] getName] drives $fanout trunks, more than $trunk_fanout"
    }
  }

  foreach inst $tree_insts { $inst setDoNotTouch 1 }
  foreach net $tree_nets { $net setDoNotTouch 1 }
  puts "scan enable tree: [llength $pins] pins, $stages stages, [llength $tree_insts] buffers\
 ([join [lmap {level count} $counts {string cat "$level $count"}] ", "]), worst fanout\
 $worst_fanout, $strays pins outside the regions"
}

# The scan enable in the shift mode: arrival at the port and latest arrival at a scan enable
# pin at each corner, and the worst slacks of paths from the port, into
# reports/STAGE_scan_enable.rpt and one line of the log. The service constraints are dropped
# for it, so it runs after the stage's database is written. The parasitics are made again
# by the stage's own command, because the estimates of the service mode leave the nets of a
# constant port without wires. Before the clock tree the clocks are ideal, since the mean
# clock arrival of unbuffered clock nets would put the port budgets tens of ns late.
proc report_scan_enable {stage parasitics {behind_tree 1}} {
  set_mode shift
  set ::clock_tree_built $behind_tree
  read_sdc constraints/$::env(LEVEL)_shift.sdc
  if {$behind_tree} { set_propagated_clock [all_clocks] }
  uplevel #0 $parasitics

  set block [ord::get_db_block]
  lassign [repeater_cone [[$block findBTerm $::scan_enable] getNet]] repeaters sinks
  set pins {}
  foreach {iterm parity} $sinks {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend pins [get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
  }
  set port [get_ports $::scan_enable]

  # nets of the tree: length, fanout, and slew and capacitance against the limits
  set nets [list [[$block findBTerm $::scan_enable] getNet]]
  foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  set units [$block getDbUnitsPerMicron]
  set longest 0
  set worst_fanout 0
  set checks [dict create slew {} capacitance {}]
  foreach net $nets {
    set xs {}
    set ys {}
    set fanout 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
      if {[$iterm isInputSignal]} { incr fanout }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    if {$length > $longest} {
      set longest $length
      set longest_net [$net getName]
    }
    set worst_fanout [expr {max($worst_fanout, $fanout)}]

    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -digits 3 \
      -net [string map {[ \\[ ] \\] * \\* ? \\?} [$net getName]]
    set text [sta::redirect_string_end]
    set section ""
    foreach line [split $text "\n"] {
      if {[regexp {^max (slew|capacitance)} $line match kind]} { set section $kind }
      if {$section ne "" && [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line match pin limit value slack]} {
        set worst [dict get $checks $section]
        if {$worst eq "" || $slack < [lindex $worst 3]} { dict set checks $section [list $pin $limit $value $slack] }
      }
    }
  }
  foreach kind {slew capacitance} {
    if {[dict get $checks $kind] eq ""} { error "report_scan_enable: no max $kind check on the tree's nets" }
  }

  set report [open $::build/reports/${stage}_scan_enable.rpt w]
  puts $report "$::scan_enable in scan shift after $stage: [llength $repeaters] buffers, [llength $pins] pins"
  set summary "scan enable $stage:"
  foreach corner {slow fast} {
    set start [latest_arrival $port $corner]
    set latest -1e30
    foreach pin $pins {
      set arrival [latest_arrival $pin $corner]
      if {$arrival > $latest} {
        set latest $arrival
        set last_pin $pin
      }
    }
    set tree [expr {$latest - $start}]
    puts $report [format "%s: port %.3f, latest pin %.3f (%s), tree %.3f ns" \
      $corner $start $latest [get_full_name $last_pin] $tree]
    append summary [format " tree %s %.3f" $corner $tree]
  }
  foreach pin $pins {
    if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
      puts $report [format "%s: slow %.3f fast %.3f ns after the port" [get_full_name $pin] \
        [expr {[latest_arrival $pin slow] - [latest_arrival $port slow]}] \
        [expr {[latest_arrival $pin fast] - [latest_arrival $port fast]}]]
    }
  }
  puts $report [format "%d nets, longest %.0f um (%s), worst fanout %d" [llength $nets] $longest $longest_net $worst_fanout]
  foreach kind {slew capacitance} {
    lassign [dict get $checks $kind] pin limit value slack
    puts $report [format "largest %s %.3f, limit %.3f, slack %.3f (%s)" $kind $value $limit $slack $pin]
  }
  append summary [format " longest %.0f um slew %.3f cap %.3f" $longest \
    [lindex [dict get $checks slew] 2] [lindex [dict get $checks capacitance] 2]]
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $report [format "worst slack from %s: setup %.3f hold %.3f" $::scan_enable $setup $hold]
  append summary [format " setup %.3f hold %.3f" $setup $hold]
  close $report
  report_checks -from $port -path_delay max -fields {slew cap fanout} -digits 3 >> $::build/reports/${stage}_scan_enable.rpt
  report_checks -from $port -path_delay min -digits 3 >> $::build/reports/${stage}_scan_enable.rpt
  puts $summary
}

# the latest of a pin's arrivals at one corner, from the timer's report
proc latest_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  set latest ""
  foreach {match time} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  if {$latest eq ""} { error "report_scan_enable: no arrival at [get_full_name $pin] at $corner" }
  return $latest
}
