# the rows' common grid: lowest row, row pitch
proc row_grid {block} {
  set rows [$block getRows]
  if {![llength $rows]} { error "decaps: no rows" }
  set bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set height [[[lindex $rows 0] getSite] getHeight]
  foreach row $rows {
    if {([[$row getBBox] yMin] - $bottom) % $height} { error "decaps: row [$row getName] is off the row grid" }
  }
  return [list $bottom $height]
}

# Spans taken in each row, as a dict from the row's y to a sorted list of merged {x0 x1}
# spans (dbu): every placed cell and macro and every hard placement blockage, and the boxes
# given.
proc taken_spans {block {boxes {}}} {
  lassign [row_grid $block] bottom height
  set spans [dict create]
  set shapes $boxes
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes {*}[hard_blockages $block]
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    for {set y [expr {$bottom + max(0, ($y0 - $bottom) / $height) * $height}]} {$y < $y1} {incr y $height} {
      if {$y + $height > $y0} { dict lappend spans $y [list $x0 $x1] }
    }
  }

  dict for {y list} $spans {
    set merged {}
    foreach span [lsort -integer -index 0 $list] {
      lassign $span x0 x1
      if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
      } else {
        lappend merged $span
      }
    }
    dict set spans $y $merged
  }
  return $spans
}

# free runs of a row as {first_site site_count}
proc free_runs {row spans} {
  set box [$row getBBox]
  set x0 [$box xMin]
  set pitch [$row getSpacing]
  set sites [$row getSiteCount]
  set runs {}
  set next 0
  set taken {}
  if {[dict exists $spans [$box yMin]]} { set taken [dict get $spans [$box yMin]] }
  foreach span $taken {
    lassign $span from to
    set first [expr {max(0, ($from - $x0) / $pitch)}]
    set last [expr {min($sites, ($to - $x0 + $pitch - 1) / $pitch)}]
    if {$last <= 0 || $first >= $sites} { continue }
    if {$first > $next} { lappend runs [list $next [expr {$first - $next}]] }
    set next [expr {max($next, $last)}]
  }
  if {$next < $sites} { lappend runs [list $next [expr {$sites - $next}]] }
  return $runs
}

proc count_free_sites {block spans} {
  set count 0
  foreach row [$block getRows] {
    foreach run [free_runs $row $spans] { incr count [lindex $run 1] }
  }
  return $count
}

# Regions of the report as {name {x0 y0 x1 y1}} in dbu. A cell counts in the first region that
# holds its centre, and in "elsewhere" if none does.
proc decap_regions {block} {
  set core [$block getCoreArea]
  set west [$core xMin]
  set east [$core xMax]
  set regions {}
  switch $::env(LEVEL) {
    lpm_domain {
      set channels [macro_channels $block]
      if {![llength $channels]} { error "decaps: no channel between turned macros" }
      set columns_bottom [tcl::mathfunc::min {*}[lmap channel $channels {lindex $channel 1}]]
      set columns_top [tcl::mathfunc::max {*}[lmap channel $channels {lindex $channel 3}]]
      set root_bottom $columns_bottom
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box dx] > [$box dy]} { set root_bottom [expr {min($root_bottom, [$box yMin])}] }
      }
      lappend regions "north band" [list $west $columns_top $east [$core yMax]]
      foreach channel $channels name {A B C D E} {
        if {$channel ne ""} { lappend regions "channel $name" $channel }
      }
      lappend regions "beside the root" [list $west $root_bottom $east $columns_bottom]
      lappend regions "port region" [list $west [$core yMin] $east $root_bottom]
    }
    lpm_top {
      set partitions {}
      set stores {}
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[string match $::partition_pattern [$inst getName]]} { lappend partitions $box }
        if {[string match $::store_pattern [$inst getName]]} { lappend stores $box }
      }
      set partition_bottom [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 1}]]
      set partition_top [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 3}]]
      set partition_east [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 2}]]
      set store_bottom [tcl::mathfunc::min {*}[lmap box $stores {lindex $box 1}]]
      set store_bottom [expr {$store_bottom - round($::store_pin_keepout * [$block getDbUnitsPerMicron])}]
      lappend regions "port strip" [list $west [$core yMin] $east $partition_bottom]
      lappend regions "store band" [list $west $store_bottom $east [$core yMax]]
      lappend regions "north band" [list $west $partition_top $east $store_bottom]
      lappend regions "east margin" [list $partition_east $partition_bottom $east $partition_top]
      lappend regions "between partitions" [list $west $partition_bottom $partition_east $partition_top]
    }
    default { error "decaps: no regions for level $::env(LEVEL)" }
  }
  return $regions
}

# Spare cell clusters (instances spare_INDEX_KIND), each as its cells' box grown by the margin.
proc spare_keepouts {block margin} {
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] match index]} { continue }
    set box [$inst getBBox]
    if {[dict exists $boxes $index]} {
      lassign [dict get $boxes $index] x0 y0 x1 y1
      dict set boxes $index [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set keepouts {}
  dict for {index box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
  }
  return $keepouts
}

# each master's capacitance in fF, from the kit's netlist and models, and the script's text
proc decap_capacitance {masters} {
  set text [exec python3 flow/decap_capacitance.py {*}$masters]
  set figures [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^cell (\S+) ([0-9.]+) fF} $line match name value]} { dict set figures $name $value }
  }
  foreach name $masters {
    if {![dict exists $figures $name]} { error "decaps: no capacitance for $name in\n$text" }
  }
  return [list $figures $text]
}

# The level's own power at peak in mW, with where it comes from. The partition counts its
# standard cells without its SRAMs, the top its own cells without the partitions.
proc decap_power {block} {
  set partition [dict get $::decap_power partition]
  switch $::env(LEVEL) {
    lpm_domain {
      set sram [dict get $::decap_power sram]
      return [list [expr {$partition - $sram}] "$partition mW of the partition less $sram mW of its SRAMs"]
    }
    lpm_top {
      set count 0
      foreach inst [$block getInsts] {
        if {[string match $::partition_pattern [$inst getName]]} { incr count }
      }
      set whole [dict get $::decap_power block]
      return [list [expr {$whole - $count * $partition}] "$whole mW of the block less $count partitions at $partition mW"]
    }
  }
  error "decaps: no power for level $::env(LEVEL)"
}

proc insert_decaps {masters spare_margin report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[string match decap_* [$inst getName]]} { error "decaps: the block already holds [$inst getName]" }
  }
  lassign [decap_capacitance $masters] capacitance capacitance_text

  # keep-outs: the channels' busiest band, and the spare clusters
  set band_boxes [busy_band_boxes $block]
  set spare_boxes [spare_keepouts $block $spare_margin]

  set free_sites [count_free_sites $block [taken_spans $block]]
  set band_sites [expr {$free_sites - [count_free_sites $block [taken_spans $block $band_boxes]]}]
  set spans [taken_spans $block [concat $band_boxes $spare_boxes]]
  set spare_sites [expr {$free_sites - $band_sites - [count_free_sites $block $spans]}]

  # decaps in every free run, largest first
  set sizes {}
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "decaps: no master $name" }
    lappend sizes [list $master [expr {[$master getWidth] / [[$master getSite] getWidth]}]]
  }
  set placed {}
  set index 0
  foreach row [$block getRows] {
    set x0 [[$row getBBox] xMin]
    set y [[$row getBBox] yMin]
    set pitch [$row getSpacing]
    foreach run [free_runs $row $spans] {
      lassign $run site count
      foreach size $sizes {
        lassign $size master width
        while {$count >= $width} {
          set inst [odb::dbInst_create $block $master decap_$index]
          incr index
          $inst setOrient [$row getOrient]
          $inst setLocation [expr {$x0 + $site * $pitch}] $y
          $inst setPlacementStatus PLACED
          lappend placed $inst
          incr site $width
          incr count -$width
        }
      }
    }
  }
  set decap_sites 0
  foreach inst $placed {
    incr decap_sites [expr {[[$inst getMaster] getWidth] / [[[$inst getMaster] getSite] getWidth]}]
  }

  # count and capacitance by region
  set regions [decap_regions $block]
  set table [dict create]
  foreach {name box} [concat $regions [list elsewhere {}]] {
    foreach master $masters { dict set table $name $master 0 }
  }
  foreach inst $placed {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set region elsewhere
    foreach {name box} $regions {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set region $name
        break
      }
    }
    set master [[$inst getMaster] getName]
    dict set table $region $master [expr {[dict get $table $region $master] + 1}]
  }

  set file [open $report w]
  puts $file "Decap cells after global routing, before the fill cells and detailed routing"
  puts $file ""
  foreach name $masters {
    puts $file [format "%-16s %6.2f fF a cell" $name [dict get $capacitance $name]]
  }
  if {[llength $band_boxes]} {
    puts $file [format "band kept for fill: y %.1f to %.1f um in %d channels" {*}$::busy_band [llength $band_boxes]]
  } else {
    puts $file "band kept for fill: none at this level"
  }
  puts $file [format "spare clusters kept for fill: %d, grown by %.2f um" [llength $spare_boxes] $spare_margin]
  foreach box $spare_boxes {
    puts $file [format "  %.2f %.2f %.2f %.2f um" {*}[lmap value $box {expr {$value / double($units)}}]]
  }
  puts $file ""
  puts $file [format "%-12s %9s" "free sites" $free_sites]
  puts $file [format "%-12s %9s" "decaps" $decap_sites]
  puts $file [format "%-12s %9s" "band" $band_sites]
  puts $file [format "%-12s %9s" "spares" $spare_sites]
  puts $file [format "%-12s %9s  (too short for a decap)" "rest" \
    [expr {$free_sites - $decap_sites - $band_sites - $spare_sites}]]
  puts $file ""
  set header [format "%-20s %28s" region "x0 y0 x1 y1 um"]
  foreach name $masters { append header [format " %16s" $name] }
  puts $file "$header   capacitance pF"
  set total 0.0
  set totals [dict create]
  foreach {name box} [concat $regions [list elsewhere {}]] {
    set line [format "%-20s %28s" $name [join [lmap value $box {format %.1f [expr {$value / double($units)}]}]]]
    set picofarads 0.0
    foreach master $masters {
      set count [dict get $table $name $master]
      dict incr totals $master $count
      append line [format " %16d" $count]
      set picofarads [expr {$picofarads + $count * [dict get $capacitance $master] / 1000.0}]
    }
    puts $file [format "%s %16.1f" $line $picofarads]
    set total [expr {$total + $picofarads}]
  }
  set line [format "%-20s %28s" total ""]
  foreach master $masters { append line [format " %16d" [dict get $totals $master]] }
  puts $file [format "%s %16.1f" $line $total]

  # Droop estimate: one cycle's charge at the level's own peak power drawn from the decaps alone.
  lassign [decap_power $block] power source
  lassign $::decap_droop_supply volts megahertz
  set charge [expr {$power * 1e-3 / ($volts * $megahertz * 1e6)}]
  set droop [expr {$total > 0 ? $charge / ($total * 1e-12) : "inf"}]
  puts $file ""
  puts $file "Droop estimate, not a target: one cycle's charge at peak against the decaps alone"
  puts $file [format "  P %.2f mW (%s, %s)" $power $source $::decap_power_source]
  puts $file [format "  Q = P / (VDD f) = %.1f pC at %.2f V and %.0f MHz" [expr {$charge * 1e12}] $volts $megahertz]
  puts $file [format "  dV = Q / C = %.1f pC / %.1f pF = %.0f mV, %.1f%% of VDD" [expr {$charge * 1e12}] $total \
    [expr {$droop * 1e3}] [expr {$droop / $volts * 100}]]
  puts $file ""
  puts $file "Capacitance a cell (flow/decap_capacitance.py):"
  puts $file $capacitance_text
  close $file

  puts [format "decaps: %s, %.1f pF on %d of %d free sites, %d band sites and %d sites of %d spare clusters kept for fill, droop estimate %.0f mV" \
    [join [lmap master $masters {string cat "[dict get $totals $master] $master"}] ", "] $total $decap_sites \
    $free_sites $band_sites $spare_sites [llength $spare_boxes] [expr {$droop * 1e3}]]
}

# name, master, location and orientation of every decap, taken before remove_fillers
proc record_decaps {masters} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match decap_* [$inst getName]] && $master in $masters} {
      lappend records [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $records
}

# Puts every recorded decap back whose footprint is still free, after the repairs' cells are
# legalized. Returns the lines of the stage's report.
proc restore_decaps {records report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set spans [taken_spans $block]
  set kept 0
  set lines {}
  foreach record $records {
    lassign $record name master_name x y orient
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $spans $y]} {
      foreach span [dict get $spans $y] {
        lassign $span from to
        if {$from >= $x1} { break }
        if {$to > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      lappend lines [format "taken out %s %s at %.2f %.2f um" $name $master_name \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
  set summary "eco: [llength $lines] decaps taken out for the repairs' cells, $kept kept"
  set file [open $report w]
  puts $file $summary
  foreach line $lines { puts $file $line }
  close $file
  puts $summary
}
