source flow/lpm_domain/load.tcl

read_db $::env(DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {round(5 * $dbu)}]

# channels as the other stages find them: x0 y0 x1 y1
set channels [macro_channels $block]
if {![llength $channels]} { error "channel nets: no channel between turned macros" }

# For each channel and height, the nets with a pin in the channel that pass that height: those
# with every pin inside, and those that leave it, from their pins inside to where they leave.
set names {A B C D E}
foreach channel $channels name [lrange $names 0 [expr {[llength $channels] - 1}]] {
  lassign $channel x0 y0 x1 y1
  set inside [dict create]
  set leaving [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set points {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [$box xMin] [$box yMin]
    }
    set ys {}
    set out 0
    foreach {x y} $points {
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend ys $y } else { set out 1 }
    }
    if {![llength $ys] || [llength $points] < 4} { continue }
    if {$out} {
      foreach {x y} $points { lappend ys [expr {min(max($y, $y0), $y1)}] }
    }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    for {set y [expr {($low / $step + 1) * $step}]} {$y < $high} {incr y $step} {
      if {$out} { dict incr leaving $y } else { dict incr inside $y }
    }
  }
  set busiest 0
  dict for {y count} $inside {
    set total [expr {$count + ([dict exists $leaving $y] ? [dict get $leaving $y] : 0)}]
    if {$total > $busiest} { set busiest $total; set busiest_y $y }
  }
  if {!$busiest} { error "channel nets: no net in channel $name" }
  set pitch [[[ord::get_db_tech] findLayer Metal2] getPitch]
  puts [format "channel %s: %.2f um between the macros, %d tracks a vertical layer, busiest at y %.0f um with %d nets (%d inside, %d leaving)" \
    $name [expr {($x1 - $x0) / double($dbu)}] [expr {($x1 - $x0) / $pitch}] [expr {$busiest_y / double($dbu)}] $busiest \
    [dict get $inside $busiest_y] [expr {[dict exists $leaving $busiest_y] ? [dict get $leaving $busiest_y] : 0}]]
}
