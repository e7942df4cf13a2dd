# instance centre in dbu
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
  if {[string match spare_* [$inst getName]]} { return 0 }
  set master [[$inst getMaster] getName]
  foreach pattern $::spare_registers {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

proc in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# spare clusters from their names: index -> instances
proc spare_clusters {block} {
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} { dict lappend clusters $index $inst }
  }
  return $clusters
}

proc cluster_centre {insts} {
  set boxes [lmap inst $insts {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Spare cell clusters, placed after global placement so that legalization takes them in. The
# centres come from a hexagonal lattice whose cells reach spare_radius less spare_margin, at the
# offset that leaves the fewest cells holding registers. Each such cell's cluster aims at the
# middle of its registers and is snapped to the nearest row run that it fits in, clear of macros,
# hard blockages, fixed cells and the other clusters. Registers that the snapped clusters miss
# get clusters of their own, and clusters whose registers all lie within reach of another are
# dropped. The margin leaves room for legalization.
proc place_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {($::spare_radius - $::spare_margin) * $dbu}]

  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { error "spares: [$inst getName] is already placed" }
  }

  set registers {}
  foreach inst [$block getInsts] {
    if {[is_register $inst]} { lappend registers [inst_centre $inst] }
  }
  if {![llength $registers]} { error "spares: no register matches $::spare_registers" }
  set registers [lsort -integer -index 0 [lsort -integer -index 1 $registers]]

  # row runs, with the macros, hard blockages and fixed cells cut out
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend obstacles {*}[hard_blockages $block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows [lsort -integer -index 2 $rows]
  set row_blocked [lmap row $rows {
    lassign $row handle x0 y0 x1 y1
    set cuts {}
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$oy0 < $y1 && $oy1 > $y0 && $ox0 < $x1 && $ox1 > $x0} { lappend cuts [list $ox0 $ox1] }
    }
    set cuts
  }]

  set busy [busy_band_boxes $block]
  set widths [dict create]
  foreach {name cluster} [list full $::spare_cluster gates [expr {[llength $busy] ? $::spare_gate_cluster : {}}]] {
    set width 0
    foreach {kind master count} $cluster {
      set width [expr {$width + $count * [[$db findMaster $master] getWidth]}]
    }
    dict set widths $name $width
  }

  # lattice offset with the fewest cells that hold registers
  set pitch [expr {sqrt(3.0) * $reach}]
  set rise [expr {1.5 * $reach}]
  set core [$block getCoreArea]
  set best_cells ""
  set offsets {}
  foreach fx {0 0.25 0.5 0.75} {
    foreach fy {0 0.25 0.5 0.75} { lappend offsets $fx $fy }
  }
  foreach {fx fy} $offsets {
    set origin [list [expr {[$core xMin] + $fx * $pitch}] [expr {[$core yMin] + $fy * $rise}]]
    set cells [dict create]
    foreach register $registers {
      dict lappend cells [lattice_cell $register $origin $pitch $rise] $register
    }
    if {$best_cells eq "" || [dict size $cells] < [dict size $best_cells]} {
      set best_cells $cells
      set best_origin $origin
    }
  }

  # a cluster for each cell, aimed at the middle of its registers where that reaches them all
  set spots {}
  foreach key [lsort -dictionary [dict keys $best_cells]] {
    set members [dict get $best_cells $key]
    set xs [lmap register $members {lindex $register 0}]
    set ys [lmap register $members {lindex $register 1}]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    foreach register $members {
      if {hypot([lindex $register 0] - $cx, [lindex $register 1] - $cy) > $reach} {
        lassign [lattice_point $key $best_origin $pitch $rise] cx cy
        break
      }
    }
    lappend spots [spare_snap $rows row_blocked $busy $widths $cx $cy]
  }

  # registers that the snapped clusters miss
  set missed [lmap register $registers {
    lassign $register x y
    set near 0
    foreach spot $spots {
      if {hypot($x - [lindex $spot 3], $y - [lindex $spot 4]) <= $reach} { set near 1; break }
    }
    if {$near} { continue }
    set register
  }]
  set off_rows 0
  while {[llength $missed]} {
    lassign [lindex $missed 0] x y
    set around [lmap register $missed {
      if {hypot([lindex $register 0] - $x, [lindex $register 1] - $y) > $reach} { continue }
      set register
    }]
    lassign [centroid $around] cx cy
    set spot [spare_snap $rows row_blocked $busy $widths $cx $cy]
    if {hypot($x - [lindex $spot 3], $y - [lindex $spot 4]) > $reach} {
      set spot [spare_snap $rows row_blocked $busy $widths $x $y]
    }
    lappend spots $spot
    if {hypot($x - [lindex $spot 3], $y - [lindex $spot 4]) > $reach} {
      # Global placement can leave a register over a macro, far from any row. It gets the
      # nearest run, and legalization takes the register to the rows beside it.
      incr off_rows
      set missed [lrange $missed 1 end]
    }
    set missed [lmap register $missed {
      if {hypot([lindex $register 0] - [lindex $spot 3], [lindex $register 1] - [lindex $spot 4]) <= $reach} { continue }
      set register
    }]
  }

  # clusters whose registers all lie within reach of another, the least used first
  set reached [lmap spot $spots {
    lassign $spot row x width sx sy
    set near {}
    set index 0
    foreach register $registers {
      if {hypot([lindex $register 0] - $sx, [lindex $register 1] - $sy) <= $reach} { lappend near $index }
      incr index
    }
    set near
  }]
  set covers [lrepeat [llength $registers] 0]
  foreach near $reached {
    foreach index $near { lset covers $index [expr {[lindex $covers $index] + 1}] }
  }
  set order {}
  set index 0
  foreach near $reached {
    lappend order [list [llength $near] $index]
    incr index
  }
  set kept {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
    lassign $entry size index
    set needed 0
    foreach register [lindex $reached $index] {
      if {[lindex $covers $register] < 2} { set needed 1; break }
    }
    if {$needed} {
      lappend kept [lindex $spots $index]
      continue
    }
    foreach register [lindex $reached $index] { lset covers $register [expr {[lindex $covers $register] - 1}] }
  }

  # cells, numbered from south to north and west to east
  set count 0
  set gate_clusters 0
  set cells 0
  set area 0.0
  foreach spot [lsort -integer -index 3 [lsort -integer -index 4 $kept]] {
    lassign $spot row_index x width sx sy kind
    set cluster [expr {$kind eq "full" ? $::spare_cluster : $::spare_gate_cluster}]
    lassign [spare_cluster_cells $block $count $cluster [lindex $rows $row_index 0] $x] placed placed_area
    incr cells $placed
    set area [expr {$area + $placed_area}]
    if {$kind ne "full"} { incr gate_clusters }
    incr count
  }
  puts [format "spare cells: %d clusters, %d of gates only, %d cells, %.1f um2, %d registers within %.0f um, %d off the rows" \
    $count $gate_clusters $cells $area [llength $registers] [expr {$reach / double($dbu)}] $off_rows]
}

# After the stage's last legalization the clusters stay where they are, since the clock tree
# stage moves registers towards their tree, the spare flop among them, and the repairs
# of later stages would spread a cluster's cells.
proc fix_spares {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "spare cells: $fixed fixed in place"
}

# hexagonal lattice: the point nearest to x y as "column,row", and a key's point
proc lattice_cell {point origin pitch rise} {
  lassign $point x y
  lassign $origin ox oy
  set base [expr {int(floor(($y - $oy) / $rise))}]
  set best ""
  foreach row [list [expr {$base - 1}] $base [expr {$base + 1}] [expr {$base + 2}]] {
    set shift [expr {($row & 1) ? $pitch / 2 : 0.0}]
    set column [expr {int(round(($x - $ox - $shift) / $pitch))}]
    set distance [expr {hypot($x - ($ox + $shift + $column * $pitch), $y - ($oy + $row * $rise))}]
    if {$best eq "" || $distance < $best_distance} {
      set best "$column,$row"
      set best_distance $distance
    }
  }
  return $best
}

proc lattice_point {key origin pitch rise} {
  lassign [split $key ,] column row
  lassign $origin ox oy
  set shift [expr {($row & 1) ? $pitch / 2 : 0.0}]
  return [list [expr {round($ox + $shift + $column * $pitch)}] [expr {round($oy + $row * $rise)}]]
}

# A cluster's spot near cx cy: a full cluster, or one of gates only where the full one lands in
# the busy band. Reserves the run and returns the row's index, x, width, centre and kind.
proc spare_snap {rows blocked_name busy widths cx cy} {
  upvar $blocked_name row_blocked
  set kind full
  set spot [spare_spot $rows $row_blocked $cx $cy [dict get $widths full]]
  if {$spot ne "" && [in_boxes [lindex $spot 3] [lindex $spot 4] $busy]} {
    set kind gates
    set spot [spare_spot $rows $row_blocked $cx $cy [dict get $widths gates]]
  }
  if {$spot eq ""} { error "spares: no free row run near $cx $cy" }
  lassign $spot row_index x width
  set cuts [lindex $row_blocked $row_index]
  lappend cuts [list $x [expr {$x + $width}]]
  lset row_blocked $row_index $cuts
  return [list {*}$spot $kind]
}

# The row run nearest to cx cy that holds width: the row's index, x, width and the run's centre.
proc spare_spot {rows row_blocked cx cy width} {
  set best ""
  set best_distance ""
  set order {}
  set index 0
  foreach row $rows {
    lassign $row handle x0 y0 x1 y1
    lappend order [list [expr {abs(($y0 + $y1) / 2 - $cy)}] $index]
    incr index
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry dy index
    if {$best_distance ne "" && $dy >= $best_distance} { break }
    lassign [lindex $rows $index] handle x0 y0 x1 y1
    set site [[$handle getSite] getWidth]
    set cuts [lsort -integer -index 0 [lindex $row_blocked $index]]
    set start $x0
    foreach run [concat $cuts [list [list $x1 $x1]]] {
      lassign $run cut_start cut_end
      set low $start
      set high [expr {min($cut_start, $x1)}]
      set start [expr {max($start, $cut_end)}]
      if {$high - $low < $width} { continue }
      set x [expr {min(max($cx - $width / 2, $low), $high - $width)}]
      set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
      if {$x + $width > $high} { set x [expr {$x - $site}] }
      if {$x < $low} { continue }
      set distance [expr {hypot($x + $width / 2 - $cx, $dy)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best [list $index $x $width [expr {$x + $width / 2}] [expr {($y0 + $y1) / 2}]]
      }
    }
  }
  return $best
}

# One cluster abutted in a row from x: its gates, flop and tie cell, every input on the tie
# cell's net. The gates, tie cell and net are dont_touch. The flop is not, since the clock tree
# builder stops on a dont_touch flop. Returns the cell count and area.
proc spare_cluster_cells {block index cluster row x} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set insts {}
  foreach {kind master count} $cluster {
    set cell [$db findMaster $master]
    for {set copy 1} {$copy <= $count} {incr copy} {
      set name [expr {$count > 1 ? "spare_${index}_${kind}_$copy" : "spare_${index}_$kind"}]
      set inst [odb::dbInst_create $block $cell $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$cell getWidth]}]
      lappend insts [list $kind $inst]
    }
  }

  set tie [lindex [lsearch -inline -index 0 $insts tie] 1]
  if {$tie eq ""} { error "spares: the cluster list has no tie cell" }
  set output [lindex [lmap iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
  set level [expr {[string match *hi* [[$tie getMaster] getName]] ? "high" : "low"}]
  set net [odb::dbNet_create $block spare_${index}_$level]
  $output connect $net

  set area 0.0
  foreach entry $insts {
    lassign $entry kind inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
    }
    if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  $net setDoNotTouch 1
  return [list [llength $insts] $area]
}

# The distance from every register to the nearest cluster centre, into a report and one log line.
proc report_spares {path stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clusters [spare_clusters $block]
  if {![dict size $clusters]} { error "spares: no cluster in the $stage database" }

  set centres {}
  set nearest_counts [dict create]
  set nearest_worst [dict create]
  foreach index [lsort -integer [dict keys $clusters]] {
    lappend centres [list $index {*}[cluster_centre [dict get $clusters $index]]]
    dict set nearest_counts $index 0
    dict set nearest_worst $index 0.0
  }

  set worst 0.0
  set worst_register ""
  set total 0.0
  set registers 0
  foreach inst [$block getInsts] {
    if {![is_register $inst]} { continue }
    lassign [inst_centre $inst] x y
    set distance ""
    foreach centre $centres {
      lassign $centre index cx cy
      set d [expr {hypot($x - $cx, $y - $cy) / $dbu}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
        set nearest $index
      }
    }
    dict incr nearest_counts $nearest
    if {$distance > [dict get $nearest_worst $nearest]} { dict set nearest_worst $nearest $distance }
    if {$distance > $worst} {
      set worst $distance
      set worst_register [$inst getName]
      set worst_cluster $nearest
    }
    set total [expr {$total + $distance}]
    incr registers
  }

  set report [open $path w]
  puts $report "spare clusters after $stage, radius $::spare_radius um"
  puts $report [format "%-8s %10s %10s %6s %8s %-6s %10s %12s" cluster x_um y_um cells area_um2 kind registers farthest_um]
  set cells 0
  set area 0.0
  set gate_clusters 0
  foreach centre $centres {
    lassign $centre index cx cy
    set insts [dict get $clusters $index]
    set cluster_area 0.0
    set kind gates
    foreach inst $insts {
      set master [$inst getMaster]
      set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      if {[string match spare_${index}_flop* [$inst getName]]} { set kind full }
    }
    if {$kind eq "gates"} { incr gate_clusters }
    incr cells [llength $insts]
    set area [expr {$area + $cluster_area}]
    puts $report [format "%-8d %10.2f %10.2f %6d %8.1f %-6s %10d %12.1f" $index [expr {$cx / double($dbu)}] \
      [expr {$cy / double($dbu)}] [llength $insts] $cluster_area $kind [dict get $nearest_counts $index] \
      [dict get $nearest_worst $index]]
  }
  puts $report [format "%d clusters (%d of gates only), %d cells, %.1f um2" [dict size $clusters] $gate_clusters $cells $area]
  puts $report [format "%d registers, mean distance %.1f um, worst %.1f um (%s, cluster %d)" $registers \
    [expr {$total / $registers}] $worst $worst_register $worst_cluster]
  close $report
  puts [format "spares %s: %d clusters (%d of gates only), %d cells, %.1f um2, worst register %.1f um from cluster %d (%s), radius %s um" \
    $stage [dict size $clusters] $gate_clusters $cells $area $worst $worst_cluster $worst_register $::spare_radius]
}
