set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

proc on_track {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set pattern [$grid getGridPatternX 0]
  set origin [microns [lindex $pattern 0]]
  set step [microns [lindex $pattern 2]]
  return [expr {$origin + round(($x - $origin) / $step) * $step}]
}

# south edge: port l in the l-th eighth, requests then results, bits ascending from west to east
set eighth [expr {$die_width / $port_count}]
for {set port 0} {$port < $port_count} {incr port} {
  set names [list req${port}_valid]
  for {set bit 0} {$bit < 64} {incr bit} { lappend names "req${port}_data\[$bit\]" }
  lappend names req${port}_ready rsp${port}_valid
  for {set bit 0} {$bit < 51} {incr bit} { lappend names "rsp${port}_data\[$bit\]" }

  set step [expr {$eighth / ([llength $names] + 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set x [on_track $layer [expr {$port * $eighth + ($index + 1) * $step}]]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    incr index
  }
}

# the clock enters between ports 3 and 4, in the middle of the edge
place_pin -pin_name clk -layer [lindex $pin_layers 0] -location [list [on_track [lindex $pin_layers 0] [expr {$die_width / 2}]] 0] -force_to_die_boundary

# north edge: reset, test, BIST, status and update, the update bus nearest the corridor
set names {}
foreach pattern {rst_n test_* bist_* sts_* upd_*} {
  foreach port [lsort -dictionary [lmap object [get_ports $pattern] {get_property $object name}]] { lappend names $port }
}
set start [expr {$die_width / 2}]
set step [expr {($die_width - $start) / ([llength $names] + 1)}]
set index 0
foreach name $names {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set x [on_track $layer [expr {$start + ($index + 1) * $step}]]
  place_pin -pin_name $name -layer $layer -location [list $x $die_height] -force_to_die_boundary
  incr index
}
