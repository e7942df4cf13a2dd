# A partition's abstract has no antenna figures, so the router on either side can't see the
# wire on the other. A diode stands at each partition input, inside the partition, and at the
# top beside each partition input pin and beside each gate that a partition output drives.
# A diode that legalization moves farther than the reach is taken out again, since its wire
# would then add more antenna than it removes; the report lists it.
proc diode_at {block master net point name} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc boundary_diodes {master_name partition_pattern reach report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  set lines {}

  # partition level: its own input ports
  if {$partition_pattern eq ""} {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      diode_at $block $master $net [box_center [$bterm getBBox]] boundary_diode_[incr count]
      lappend lines "port [$bterm getName]"
    }
  }

  # top level: both sides of each partition pin
  foreach inst [$block getInsts] {
    if {$partition_pattern eq "" || ![string match $partition_pattern [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm getIoType] eq "INPUT"} {
        diode_at $block $master $net [box_center [$iterm getBBox]] boundary_diode_[incr count]
        lappend lines "input $pin"
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {[$load getIoType] ne "INPUT" || [[$gate getMaster] isBlock]} { continue }
          diode_at $block $master $net [list {*}[$gate getLocation]] boundary_diode_[incr count]
          lappend lines "gate [$gate getName]/[[$load getMTerm] getName] from $pin"
        }
      }
    }
  }

  set targets {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend targets [[$block findInst boundary_diode_$index] getLocation]
  }
  detailed_placement

  set kept 0
  set file [open $report w]
  foreach line $lines target $targets index [lsearch -all $lines *] {
    set inst [$block findInst boundary_diode_[incr index]]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])) / double([$block getDbUnitsPerMicron])}]
    if {$distance > $reach} {
      odb::dbInst_destroy $inst
      puts $file [format "%-8s %8.1f um  %s" dropped $distance $line]
    } else {
      incr kept
      puts $file [format "%-8s %8.1f um  %s" kept $distance $line]
    }
  }
  close $file
  puts "boundary diodes: $kept kept of $count, the rest beyond $reach um"
  return $kept
}
