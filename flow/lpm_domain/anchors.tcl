# Flops that take a macro's read data or drive its write data stand in rows beside the macro's
# pins, each at the pin it serves, and stay there. The placer otherwise pulls a stage's flops
# into the next channel, and the read data then crosses a macro.

# A flop takes the free sites at x in a row, and stays there.
proc take_sites {inst x row} {
  lassign $row row_y row_x0 row_x1 row_orient
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set sites [expr {$width / $site_width}]
  if {$x < $row_x0 || $x + $width > $row_x1} { return 0 }
  for {set s 0} {$s < $sites} {incr s} {
    if {[dict exists $::anchor_taken "$row_y,[expr {$x + $s * $site_width}]"]} { return 0 }
  }
  for {set s 0} {$s < $sites} {incr s} { dict set ::anchor_taken "$row_y,[expr {$x + $s * $site_width}]" 1 }
  $inst setOrient $row_orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  return 1
}

proc anchor_flops {patterns row_count keepout report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [expr {round($keepout * $dbu)}]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }

  # each flop, the macro pin it meets, and the pin's centre
  set wanted {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match sg13g2_sdf* [$master getName]]} { continue }
    set name [$inst getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} { continue }
    # read data into D, or write data out of Q
    set found ""
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {D Q}} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      foreach other [$net getITerms] {
        if {[lsearch -exact $macros [$other getInst]] < 0} { continue }
        if {($pin eq "D" && [$other isOutputSignal]) || ($pin eq "Q" && [$other isInputSignal])} {
          set box [$other getBBox]
          set found [list [$other getInst] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          break
        }
      }
      if {$found ne ""} { break }
    }
    if {$found ne ""} { lappend wanted [list $inst {*}$found] }
  }

  # Under or over a strip, the rows nearest the pins come first, each searched along x from the
  # pin. Beside a column, the rows nearest the pin's height come first, each searched outwards
  # from the column's keep-out.
  set placed 0
  if {![info exists ::anchor_taken]} { set ::anchor_taken [dict create] }
  foreach item [lsort -integer -index 2 $wanted] {
    lassign $item inst macro pin_x pin_y
    set box [$macro getBBox]
    set side [pin_side $macro]
    set width [[$inst getMaster] getWidth]
    set sites [expr {$width / $site_width}]
    set candidates {}
    foreach row $rows {
      lassign $row row_y row_x0 row_x1 row_orient
      switch $side {
        south - north {
          if {$row_x0 > $pin_x || $pin_x >= $row_x1} { continue }
          if {$side eq "north" && $row_y < [$box yMax] + $reach} { continue }
          if {$side eq "south" && $row_y + $row_height > [$box yMin] - $reach} { continue }
          set start [expr {$row_x0 + (($pin_x - $width / 2 - $row_x0) / $site_width) * $site_width}]
          lappend candidates [list [expr {abs($row_y - $pin_y)}] $row $start 0]
        }
        east {
          set start [expr {$row_x0 + (([$box xMax] + $reach - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
          if {$start < $row_x0 || $start + $width > $row_x1} { continue }
          lappend candidates [list [expr {abs($row_y + $row_height / 2 - $pin_y)}] $row $start 1]
        }
        west {
          set start [expr {$row_x0 + (([$box xMin] - $reach - $width - $row_x0) / $site_width) * $site_width}]
          if {$start < $row_x0 || $start + $width > $row_x1} { continue }
          lappend candidates [list [expr {abs($row_y + $row_height / 2 - $pin_y)}] $row $start -1]
        }
      }
    }
    set candidates [lrange [lsort -integer -index 0 $candidates] 0 [expr {$row_count - 1}]]
    set done 0
    foreach candidate $candidates {
      lassign $candidate distance row start direction
      lassign $row row_y row_x0 row_x1 row_orient
      if {$direction == 0} {
        set steps {}
        for {set step 0} {$step < 200} {incr step} {
          lappend steps [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]
        }
      } else {
        set steps {}
        for {set step 0} {$step < 3 * $sites} {incr step} {
          lappend steps [expr {$start + $direction * $step * $site_width}]
        }
      }
      foreach x $steps {
        if {[take_sites $inst $x $row]} { set done 1; break }
      }
      if {$done} { break }
    }
    if {$done} { incr placed } else { puts "anchors: no room for [$inst getName]" }
  }

  set file [open $report w]
  puts $file "anchored flops: $placed of [llength $wanted] that meet a macro pin"
  foreach item $wanted {
    lassign $item inst macro pin_x pin_y
    set location [$inst getLocation]
    puts $file [format "%-50s %-28s %10.2f %10.2f" [$inst getName] [$macro getName] \
      [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  }
  close $file
  puts "anchors: $placed of [llength $wanted] flops placed at their macro pins"
}

# Flops of the update buffer and the near copy stand in the north band, next to the update
# pins, spread along it, so that the write runs down the column once from there.
proc anchor_band {patterns keepout report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set bottom [expr {max($bottom, [[$inst getBBox] yMax] + round($keepout * $dbu))}] }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  if {![info exists ::anchor_taken]} { set ::anchor_taken [dict create] }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box dx] > [$box dy] * 20} { lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]] }
  }
  if {[llength $rows] == 0} { error "anchors: no rows in the north band" }
  set rows [lsort -integer -index 0 $rows]
  set insts {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { lappend insts $inst; break }
    }
  }
  set insts [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]

  # evenly along each row, searching outwards from each flop's share of the row for free sites
  set per_row [expr {int(ceil([llength $insts] / double([llength $rows])))}]
  set file [open $report a]
  set index 0
  foreach inst $insts {
    set slot [expr {$index % $per_row}]
    set done 0
    # the flop's own row first, then the rows above it
    for {set row_index [expr {$index / $per_row}]} {$row_index < [llength $rows] && !$done} {incr row_index} {
      lassign [lindex $rows $row_index] row_y row_x0 row_x1 row_orient
      set target [expr {$row_x0 + (($row_x1 - $row_x0) * (2 * $slot + 1) / (2 * $per_row) / $site_width) * $site_width}]
      set steps [expr {($row_x1 - $row_x0) / $site_width}]
      for {set step 0} {$step < $steps && !$done} {incr step} {
        foreach x [list [expr {$target + $step * $site_width}] [expr {$target - $step * $site_width}]] {
          if {![take_sites $inst $x [lindex $rows $row_index]]} { continue }
          puts $file [format "%-50s north band %10.2f %10.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]]
          set done 1
          break
        }
      }
    }
    if {!$done} { error "anchors: no room in the north band for [$inst getName]" }
    incr index
  }
  close $file
  puts "anchors: [llength $insts] flops in the north band"
}
