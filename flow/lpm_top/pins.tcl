# the partition pin that a top port reaches, directly or through one buffer
proc partition_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::partition_master} { return $iterm }
    foreach other [$inst getITerms] {
      if {$other eq $iterm || [$other getSigType] in {POWER GROUND}} { continue }
      set far [$other getNet]
      if {$far eq "NULL"} { continue }
      foreach candidate [$far getITerms] {
        if {[[[$candidate getInst] getMaster] getName] eq $::partition_master} { return $candidate }
      }
    }
  }
  return ""
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] { return [[$box getTechLayer] getName] }
  }
}

# south edge: each port pin straight under the partition pin that it feeds or reads
set south_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match req* $name] && ![string match rsp* $name]} { continue }
  set iterm [partition_pin $bterm]
  if {$iterm eq ""} { error "pins: $name reaches no partition pin" }
  set box [$iterm getBBox]
  set layer [pin_layer $iterm]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set width [microns [$box dx]]
  set length [expr {max([microns [$box dy]], [microns [microns [[$tech findLayer $layer] getArea]]] / $width)}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $width $length] -force_to_die_boundary
  incr south_count
}
puts "pins: $south_count port pins under their partition pins"

# west edge: APB, test and the core clock at the north end
set west_north {}
foreach pattern $west_north_pins {
  foreach port [get_ports $pattern] { lappend west_north [get_property $port name] }
}
set band [expr {$die_height * $west_pin_band}]
set_io_pin_constraint -pin_names $west_north -region left:[expr {$die_height - $band}]-$die_height
place_pins -hor_layers $west_pin_layer -ver_layers Metal2 -exclude top:* -exclude right:* -exclude bottom:*
