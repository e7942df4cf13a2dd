# The metadata line belongs to the port region under the root. Cells of it that the first
# placement left north of the root's bottom edge are moved under it, at the same x, before the
# next placement.
proc keep_south {patterns strip_pattern keepout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $strip_pattern [$inst getName]]} { set strip $inst }
  }
  if {$strip eq ""} { error "regions: no macro matches $strip_pattern" }
  set strip_bottom [expr {[[$strip getBBox] yMin] - round($keepout * $dbu)}]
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
  puts "regions: $moved cells moved under [$strip getName]"
}

