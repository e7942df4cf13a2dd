set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Each TopMetal1 strap of the grid meets the top's strap on it with a stack of vias at every
# rail of the top's port buffer strip, so no south pin stands within reach of one.
set strap_spans {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} { continue }
      lappend strap_spans [list [expr {[microns [$box xMin]] - $strap_clearance}] [expr {[microns [$box xMax]] + $strap_clearance}]]
    }
  }
}
if {[llength $strap_spans] == 0} { error "pins: no TopMetal1 straps to keep the pins clear of" }

proc free_slots {layer x0 x1 spans} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set pattern [$grid getGridPatternX 0]
  set origin [microns [lindex $pattern 0]]
  set step [microns [lindex $pattern 2]]
  set slots {}
  for {set x [expr {$origin + ceil(($x0 - $origin) / $step) * $step}]} {$x < $x1} {set x [expr {$x + $step}]} {
    set free 1
    foreach span $spans {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set free 0; break }
    }
    if {$free} { lappend slots $x }
  }
  return $slots
}

# south edge: port l in the l-th eighth, requests then results, bits ascending from west to east
set eighth [expr {$die_width / $port_count}]
for {set port 0} {$port < $port_count} {incr port} {
  set names [list req${port}_valid]
  for {set bit 0} {$bit < 64} {incr bit} { lappend names "req${port}_data\[$bit\]" }
  lappend names req${port}_ready rsp${port}_valid
  for {set bit 0} {$bit < 51} {incr bit} { lappend names "rsp${port}_data\[$bit\]" }

  # pins take the layers in turn, each spread over that layer's free tracks in the eighth
  set layer_count [llength $pin_layers]
  foreach layer $pin_layers { set slots($layer) [free_slots $layer [expr {$port * $eighth}] [expr {($port + 1) * $eighth}] $strap_spans] }
  set index 0
  foreach name $names {
    set layer [lindex $pin_layers [expr {$index % $layer_count}]]
    set on_layer [expr {([llength $names] - ($index % $layer_count) + $layer_count - 1) / $layer_count}]
    set slot [expr {int(($index / $layer_count + 0.5) * [llength $slots($layer)] / double($on_layer))}]
    place_pin -pin_name $name -layer $layer -location [list [lindex $slots($layer) $slot] 0] -force_to_die_boundary
    incr index
  }
}

# north edge: reset, test, BIST, status and update, the update bus nearest the corridor
set names {}
foreach pattern {rst_n test_* bist_* sts_* upd_*} {
  foreach port [lsort -dictionary [lmap object [get_ports $pattern] {get_property $object name}]] { lappend names $port }
}
set start [expr {$die_width / 2}]
set layer_count [llength $pin_layers]
foreach layer $pin_layers { set slots($layer) [free_slots $layer $start $die_width $strap_spans] }

# The clock enters at the middle of the north edge, beside the top's clock tree in the north
# band; the partition's own tree carries it down to the port registers.
set clock_layer [lindex $pin_layers 0]
set clock_x [lindex [free_slots $clock_layer [expr {$start - 10.0}] $start $strap_spans] end]
place_pin -pin_name clk -layer $clock_layer -location [list $clock_x $die_height] -force_to_die_boundary

set index 0
foreach name $names {
  set layer [lindex $pin_layers [expr {$index % $layer_count}]]
  set on_layer [expr {([llength $names] - ($index % $layer_count) + $layer_count - 1) / $layer_count}]
  set slot [expr {int(($index / $layer_count + 0.5) * [llength $slots($layer)] / double($on_layer))}]
  place_pin -pin_name $name -layer $layer -location [list [lindex $slots($layer) $slot] $die_height] -force_to_die_boundary
  incr index
}
