# The lowest full-width strip stands between the port region and the rest of the partition,
# and every net that crosses it takes a track of the corridor beside it.

proc result_strip_bounds {keepout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip ""
  foreach inst [$block getInsts] {
    if {[string match $::split_strip [$inst getName]]} { set strip $inst }
  }
  if {$strip eq ""} { error "regions: no macro matches $::split_strip" }
  set box [$strip getBBox]
  return [list [expr {[$box yMin] - round($keepout * $dbu)}] [expr {[$box yMax] + round($keepout * $dbu)}]]
}

# Cells of a long chain of registers that the first placement left north of the strip are
# moved under it, at the same x, before the next placement.
proc keep_south {patterns keepout} {
  set block [ord::get_db_block]
  lassign [result_strip_bounds $keepout] strip_bottom strip_top
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    set name [$inst getName]
    set match 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set match 1; break } }
    if {!$match} { continue }
    lassign [$inst getLocation] x y
    if {$y < $strip_bottom} { continue }
    $inst setLocation $x [expr {$strip_bottom - [[$inst getMaster] getHeight]}]
    incr moved
  }
  puts "regions: $moved cells moved under the result strip"
}

# A net with loads on both sides of the strip gets a buffer on the far side of its driver, at
# the middle of the loads there, so that it crosses the strip once.
proc split_at_strip {min_loads buffer_cell keepout report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [result_strip_bounds $keepout] strip_bottom strip_top
  set file [open $report w]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} { continue }
    set driver_y ""
    set south {}
    set north {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { set south {}; set north {}; set driver_y ""; break }
      set y [lindex [$inst getLocation] 1]
      if {[$iterm isOutputSignal]} {
        set driver_y $y
      } elseif {[[$iterm getMTerm] getName] ni {CLK GATE}} {
        if {$y < $strip_bottom} { lappend south $iterm } elseif {$y > $strip_top} { lappend north $iterm }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver_y [[$bterm getBBox] yMin] }
    }
    if {$driver_y eq "" || [llength $south] < 2 || [llength $north] < 2} { continue }
    if {[llength $south] + [llength $north] < $min_loads} { continue }
    set far [expr {$driver_y < $strip_bottom ? $north : $south}]
    set x 0.0
    set y 0.0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set x [expr {$x / [llength $far] / $dbu}]
    set y [expr {$y / [llength $far] / $dbu}]
    set pins [lmap iterm $far {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name strip_split_$count -net_name strip_split_$count
    puts $file [format "%-40s %5d south %5d north, buffer at %.1f %.1f" [$net getName] [llength $south] [llength $north] $x $y]
    incr count
  }
  close $file
  puts "regions: $count nets split at the result strip"
}
