# oriented_halo and pin_side, before the settings, which may source the file again
source flow/stages.tcl
source $::env(SETTINGS)

# settings that every level gives, the macros' plan, and those of a level with partitions
set missing_settings {}
foreach name {utilization utilization_max macro_halo pin_sides signal_layers frozen_outline
              scan_chains scan_first_bit scan_in scan_out scan_enable sync_first_stage} {
  if {![info exists $name]} { lappend missing_settings $name }
}
if {[info exists macro_columns]} {
  if {[llength $macro_columns] % 4 != 0} { lappend missing_settings "macro_columns of name, pattern, orientation and space" }
  if {![info exists root_strip] || [llength $root_strip] != 4} { lappend missing_settings "root_strip of name, pattern, orientation and the column it stands under" }
} elseif {![info exists macro_orientation]} {
  lappend missing_settings "macro_columns or macro_orientation"
}
if {[info exists partition_pattern] && ![info exists partition_channel_max]} { lappend missing_settings partition_channel_max }
if {[llength $missing_settings] > 0} {
  puts "FAIL settings: $::env(SETTINGS) lacks $missing_settings"
  puts "0 passed, 0 open, 1 failed"
  exit 1
}

set design $::env(DESIGN)
if {[file extension $design] eq ".def"} {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $design
} else {
  read_db $design
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# A failed item is open, not failed, where signoff/pending lists its key, LEVEL_NAME.
source flow/pending.tcl
open_list $::env(LEVEL) $::env(PENDING)

proc microns {value} { return [expr {$value / double($::dbu)}] }

proc limit {key} {
  set file [open $::env(LIMITS)]
  set text [read $file]
  close $file
  if {![regexp "\n$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} { error "no $key in $::env(LIMITS)" }
  return $value
}

# the keys and values of the limits' [[goal]] table for a figure, empty where there is none
proc goal {figure} {
  set file [open $::env(LIMITS)]
  set text [read $file]
  close $file
  set goals {}
  set in_goal 0
  foreach line [split $text \n] {
    if {[regexp {^\s*\[} $line]} {
      set in_goal [regexp {^\s*\[\[goal\]\]\s*$} $line]
      if {$in_goal} { lappend goals {} }
    } elseif {$in_goal && [regexp {^\s*(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
      lset goals end [dict replace [lindex $goals end] $key [string trim $value \"]]
    }
  }
  foreach table $goals {
    if {[dict exists $table figure] && [dict get $table figure] eq $figure} { return $table }
  }
  return {}
}

# cells, macros and their keep-outs
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# outline as frozen, to the database unit
set die [$block getDieArea]
lassign $frozen_outline frozen_width frozen_height
judge outline [expr {[$die dx] == round($frozen_width * $dbu) && [$die dy] == round($frozen_height * $dbu)}] \
  [format "%.3f x %.3f um, frozen at %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]] $frozen_width $frozen_height]

# the die's aspect ratio against the lock's goal, and the channels between neighbouring partitions
if {[info exists partition_pattern]} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  set aspect_goal [goal die_aspect_ratio]
  set bounds {}
  foreach bound {min max} {
    if {[dict exists $aspect_goal $bound] && [string is double -strict [dict get $aspect_goal $bound]]} {
      lappend bounds [dict get $aspect_goal $bound]
    }
  }
  if {[llength $bounds] == 2} {
    lassign $bounds ratio_min ratio_max
    judge aspect_ratio [expr {$ratio >= $ratio_min && $ratio <= $ratio_max}] \
      [format "%.3f, goal die_aspect_ratio %s to %s" $ratio $ratio_min $ratio_max]
  } else {
    # An unreadable goal fails even where the item is listed, because the listing covers a
    # measured ratio and not a missing bound.
    incr ::failed
    puts [format "FAIL aspect_ratio: %.3f, but %s has no die_aspect_ratio goal with a min and a max" $ratio $::env(LIMITS)]
  }

  set spans {}
  foreach inst $macros {
    if {[string match $partition_pattern [$inst getName]]} {
      lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set channels {}
  foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
    set width [expr {[lindex $east 0] - [lindex $west 1]}]
    if {[llength $channels] == 0 || $width > $widest} {
      set widest $width
      set widest_pair "[lindex $west 2] to [lindex $east 2]"
    }
    lappend channels [format %.2f [microns $width]]
  }
  if {[llength $channels] == 0} {
    judge partition_channel 0 "[llength $spans] partitions match $partition_pattern, so there is no channel to measure"
  } else {
    judge partition_channel [expr {[microns $widest] <= $partition_channel_max}] \
      [format "widest %.2f um (%s), at most %s um; west to east: %s" \
        [microns $widest] $widest_pair $partition_channel_max [join $channels {, }]]
  }
}

# keep-outs turned with each macro and clipped to the core
set core [$block getCoreArea]
set keep_out_area 0.0
set keep_outs {}
foreach inst $macros {
  lassign [oriented_halo $macro_halo [$inst getOrient]] west south east north
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - round($west * $dbu), [$core xMin])}]
  set y0 [expr {max([$box yMin] - round($south * $dbu), [$core yMin])}]
  set x1 [expr {min([$box xMax] + round($east * $dbu), [$core xMax])}]
  set y1 [expr {min([$box yMax] + round($north * $dbu), [$core yMax])}]
  lappend keep_outs [list $inst $x0 $y0 $x1 $y1]
  set keep_out_area [expr {$keep_out_area + [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
}

# utilization: cell area over the core less the macros and their keep-outs
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $keep_out_area}]
set used [expr {100.0 * $cell_area / $free_area}]
judge utilization [expr {$used >= $utilization - 1.0 && $used <= $utilization_max}] \
  [format "%.1f%% of %.0f um2, target %s%%, at most %s%%" $used $free_area $utilization $utilization_max]

# macros inside the core
set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
judge macros_in_core [expr {[llength $macros] > 0 && [llength $outside] == 0}] "[llength $macros] macros, outside: $outside"

# orientation as planned: by the columns and the root strip, or one for every macro
proc planned_orientation {inst} {
  if {![info exists ::macro_columns]} { return $::macro_orientation }
  foreach {name pattern orientation space} $::macro_columns {
    if {[string match $pattern [$inst getName]]} { return $orientation }
  }
  lassign $::root_strip name pattern orientation
  if {[string match $pattern [$inst getName]]} { return $orientation }
  return none
}

set found {}
set against {}
foreach inst $macros {
  dict incr found [$inst getOrient]
  set planned [planned_orientation $inst]
  if {[$inst getOrient] ne $planned} {
    lappend against "[$inst getName] [$inst getOrient] (pins [pin_side $inst]), planned $planned"
  }
}
judge macro_orientation [expr {[llength $macros] > 0 && [llength $against] == 0}] \
  "found [join [lmap {orientation count} $found {list $orientation $count}] {, }]; against the plan: [join $against {, }]"

# orientation within the symmetry that the master's LEF gives, by the symmetries each one needs
set needs {R0 {} MX {X} MY {Y} R180 {X Y} R90 {R90} MXR90 {X R90} MYR90 {Y R90} R270 {X Y R90}}
set symmetries {}
set found {}
set forbidden {}
foreach inst $macros {
  set master [$inst getMaster]
  set axes [lmap {axis method} {X getSymmetryX Y getSymmetryY R90 getSymmetryR90} {
    if {[$master $method]} { set axis } else { continue }
  }]
  dict set symmetries [$master getName] [expr {[llength $axes] > 0 ? $axes : "none"}]
  dict incr found "[$master getName] [$inst getOrient]"
  set lacking [lmap axis [dict get $needs [$inst getOrient]] { if {$axis ni $axes} { set axis } else { continue } }]
  if {[llength $lacking] > 0} { lappend forbidden "[$inst getName] [$inst getOrient] without [join $lacking { }]" }
}
set found [lmap {key count} $found {list {*}$key $count}]
set symmetries [lmap {name axes} $symmetries {list $name {*}$axes}]
judge macro_symmetry [expr {[llength $forbidden] == 0}] \
  "found [join $found {, }]; symmetry [join $symmetries {, }]; not allowed: [join $forbidden {, }]"

# The columns stand on one row from west to east as listed, and the root under them from the
# west edge of the column that its settings name, its top below their foot.
proc matching {pattern} {
  return [lmap inst $::macros { if {[string match $pattern [$inst getName]]} { set inst } else { continue } }]
}

if {[info exists macro_columns]} {
  set faults {}
  set order {}
  set columns {}
  foreach {name pattern orientation space} $macro_columns {
    set matches [matching $pattern]
    if {[llength $matches] != 1} { lappend faults "$name matches [llength $matches] macros"; continue }
    set box [[lindex $matches 0] getBBox]
    if {[llength $columns] > 0} {
      lassign [lindex $columns end] previous previous_box
      if {[$box xMin] < [$previous_box xMax]} { lappend faults "$name not east of $previous" }
      if {[$box yMin] != [[lindex $columns 0 1] yMin]} { lappend faults "$name off the row" }
    }
    lappend columns [list $name $box]
    lappend order [format "%s %.2f,%.2f" $name [microns [$box xMin]] [microns [$box yMin]]]
  }

  lassign $root_strip root_name root_pattern root_orientation root_under
  set matches [matching $root_pattern]
  set under [lsearch -inline -index 0 $columns $root_under]
  if {[llength $matches] != 1} {
    lappend faults "$root_name matches [llength $matches] macros"
  } elseif {$under eq ""} {
    lappend faults "$root_name stands under $root_under, which is no column"
  } else {
    set box [[lindex $matches 0] getBBox]
    set foot [tcl::mathfunc::min {*}[lmap column $columns {[lindex $column 1] yMin}]]
    if {[$box xMin] != [[lindex $under 1] xMin]} { lappend faults "$root_name not from the west edge of $root_under" }
    if {[$box yMax] >= $foot} { lappend faults "$root_name not below the columns" }
    lappend order [format "%s %.2f to %.2f, top %.2f under a foot at %.2f" $root_name \
      [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]] [microns $foot]]
  }
  judge macro_columns [expr {[llength $faults] == 0}] "west to east: [join $order {, }]; faults: [join $faults {, }]"
}

# keep-outs: no cell inside, and a placement blockage over each
set intruders {}
foreach keep_out $keep_outs {
  lassign $keep_out inst x0 y0 x1 y1
  foreach cell $cells {
    set box [$cell getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
judge keep_out_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells in macro keep-outs [lrange $intruders 0 4]"

set uncovered {}
foreach keep_out $keep_outs {
  lassign $keep_out inst x0 y0 x1 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} { set covered 1 }
  }
  if {!$covered} { lappend uncovered [$inst getName] }
}
judge keep_out_blockages [expr {[llength $uncovered] == 0}] "macros without a blockage over their keep-out: $uncovered"

# pin sides
set wrong {}
set counted 0
foreach {side patterns} $pin_sides {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set matched 1 } }
    if {!$matched} { continue }
    incr counted
    set box [$bterm getBBox]
    switch $side {
      south { set ok [expr {[$box yMin] == [$die yMin]}] }
      north { set ok [expr {[$box yMax] == [$die yMax]}] }
      west  { set ok [expr {[$box xMin] == [$die xMin]}] }
      east  { set ok [expr {[$box xMax] == [$die xMax]}] }
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER} || !$ok} { lappend wrong "$name ($side)" }
  }
}
set signal_pins 0
foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_pins } }
judge pin_sides [expr {[llength $wrong] == 0 && $counted == $signal_pins}] \
  "$counted of $signal_pins signal pins named by a side; off their side: [lrange $wrong 0 9]"

# port order: each port's pins after the last one's, and each bus in bit order, from west to east
set spans {}
set unordered {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(req|rsp)(\d+)_(\w+?)(?:\[(\d+)\])?$} [$bterm getName] -> kind port field bit]} { continue }
  set x [[$bterm getBBox] xCenter]
  dict lappend spans $port $x
  if {$bit ne ""} { dict lappend buses "$kind${port}_$field" [list $bit $x] }
}
set last -1
foreach port [lsort -integer [dict keys $spans]] {
  set xs [lsort -integer [dict get $spans $port]]
  if {[lindex $xs 0] <= $last} { lappend unordered "port $port" }
  set last [lindex $xs end]
}
if {[info exists buses]} {
  dict for {bus bits} $buses {
    set xs [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
    if {$xs ne [lsort -integer $xs]} { lappend unordered $bus }
  }
}
judge port_order [expr {[dict size $spans] > 0 && [llength $unordered] == 0}] \
  "[dict size $spans] ports; out of order: [lrange $unordered 0 9]"

# routing layers: signals up to the limits' top layer, supply pins on its supply layer
set top_layer [$tech findLayer [limit top_layer]]
set supply_layer [limit top_supply_layer]
set highest [lindex [split $signal_layers -] 1]
judge layer_setting [expr {[[$tech findLayer $highest] getRoutingLevel] <= [$top_layer getRoutingLevel]}] \
  "signals on $signal_layers, limit [$top_layer getName]"

set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} { lappend high [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} { continue }
    if {[[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} { lappend high [$net getName]; break }
  }
}
judge signal_layers [expr {[llength $high] == 0}] "pins or wires above [$top_layer getName]: [lrange [lsort -unique $high] 0 9]"

set supplies {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set on_layer 0
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { if {[[$box getTechLayer] getName] eq $supply_layer} { incr on_layer } }
    }
  }
  lappend supplies "$net $on_layer"
  if {$on_layer == 0} { set missing 1 }
}
judge supply_pins [expr {![info exists missing]}] "pin shapes on $supply_layer: [join $supplies {, }]"

# scan: every flop a scan flop, each on one chain, the chains balanced
proc fanout {net} {
  # the pins and output ports that a net reaches through the buffers and inverters that repair put on it,
  # each with the number of inversions on the way
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $inversions]
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      } else {
        lappend found [list [[$iterm getMTerm] getName] $inst $inversions]
      }
    }
  }
  return $found
}

# The spare clusters' flops join no chain and take no scan enable, and the spare items judge them.
proc is_spare {inst} { return [regexp {^spare_\d+_} [$inst getName]] }

set plain {}
set scan_flops 0
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} { lappend plain [$inst getName] }
  if {[regexp {^sg13g2_sdf} $master]} {
    if {[is_spare $inst]} { incr spare_flops } else { incr scan_flops }
  }
}
judge scan_flops [expr {[llength $plain] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops and $spare_flops spare flops, plain flops: [llength $plain] [lrange $plain 0 4]"

set lengths {}
set on_chains 0
set broken {}
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bit [expr {$scan_first_bit + $chain}]
  set port [$block findBTerm "$scan_in\[$bit\]"]
  set length 0
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set last_flop ""
  set end ""
  set inversions 0
  while {$net ne "NULL"} {
    set loads {}
    foreach load [fanout $net] {
      lassign $load pin object
      if {$pin eq "SCD" || ($pin eq "port" && [string match "$scan_out\\\[*" $object]) \
          || ($pin eq "D" && [[$object getMaster] getName] eq "sg13g2_dllrq_1")} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} { lappend broken "chain $chain after $length flops: [llength $loads] scan loads"; break }
    lassign [lindex $loads 0] kind object parity
    incr inversions $parity
    if {$kind eq "port"} { set end $object; break }
    if {$kind eq "D"} {
      incr lockups
    } else {
      incr length
      set last_flop [$object getName]
    }
    set net [[$object findITerm Q] getNet]
    if {$length > 1000000} { break }
  }
  if {$end ne "$scan_out\[$bit\]"} { lappend broken "chain $chain ends at '$end'" }
  if {$last_flop ne "" && [string match $sync_first_stage $last_flop]} { lappend broken "chain $chain ends on $last_flop" }
  lappend lengths $length
  lappend inverted $inversions
  incr on_chains $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
judge scan_chains [expr {[llength $broken] == 0 && $on_chains == $scan_flops}] \
  "$scan_chains chains hold $on_chains of $scan_flops flops, $lockups lockup latches, inversions $inverted; faults: $broken"
judge scan_balance [expr {$spread <= 1}] "lengths $lengths"

# every scan enable and clock gate test enable comes from the scan enable port, not inverted
set reached {}
foreach load [fanout [[$block findBTerm $scan_enable] getNet]] {
  lassign $load pin inst inversions
  if {$pin ne "port" && $inversions % 2 == 0} { dict set reached "[$inst getName]/$pin" 1 }
}
set astray {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(sdf|slgcp)} $master] || [is_spare $inst]} { continue }
  if {![dict exists $reached "[$inst getName]/SCE"]} { lappend astray [$inst getName] }
}
judge scan_enable [expr {[llength $astray] == 0}] "enables not on $scan_enable: [llength $astray] [lrange $astray 0 4]"

# spare clusters: their cells, their reach over the registers, their ties, and gates only in the
# busy band
if {[info exists spare_radius]} {
  source flow/spares.tcl
  set clusters [spare_clusters $block]
  set expected [dict create full {} gates {}]
  foreach {kind cluster} [list full $spare_cluster gates [expr {[info exists spare_gate_cluster] ? $spare_gate_cluster : ""}]] {
    set names {}
    foreach {name master count} $cluster {
      for {set copy 1} {$copy <= $count} {incr copy} {
        lappend names [list [expr {$count > 1 ? "${name}_$copy" : $name}] $master]
      }
    }
    dict set expected $kind [lsort -index 0 $names]
  }

  set faults {}
  set gate_clusters 0
  set spare_cells 0
  set spare_area 0.0
  set centres {}
  set kinds [dict create]
  dict for {index insts} $clusters {
    set found [lsort -index 0 [lmap inst $insts {
      list [string range [$inst getName] [string length "spare_${index}_"] end] [[$inst getMaster] getName]
    }]]
    if {$found eq [dict get $expected full]} {
      dict set kinds $index full
    } elseif {$found eq [dict get $expected gates]} {
      dict set kinds $index gates
      incr gate_clusters
    } else {
      lappend faults "cluster $index holds [join [lmap cell $found {join $cell :}] { }]"
    }
    incr spare_cells [llength $insts]
    foreach inst $insts {
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    lappend centres [list $index {*}[cluster_centre $insts]]
  }
  judge spare_clusters [expr {[dict size $clusters] > 0 && [llength $faults] == 0}] \
    [format "%d clusters (%d of gates only), %d cells, %.1f um2; faults: %s" \
      [dict size $clusters] $gate_clusters $spare_cells $spare_area [lrange $faults 0 4]]

  # each register's distance to the nearest cluster centre
  set worst 0.0
  set worst_register none
  set registers 0
  set beyond 0
  foreach inst [$block getInsts] {
    if {![is_register $inst]} { continue }
    incr registers
    lassign [inst_centre $inst] x y
    set distance ""
    foreach centre $centres {
      set d [microns [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]]
      if {$distance eq "" || $d < $distance} { set distance $d }
    }
    if {$distance eq "" || $distance > $spare_radius} { incr beyond }
    if {$distance ne "" && $distance > $worst} {
      set worst $distance
      set worst_register [$inst getName]
    }
  }
  judge spare_reach [expr {[llength $centres] > 0 && $registers > 0 && $beyond == 0}] \
    [format "%d registers, %d beyond %s um of a cluster, worst %.1f um (%s)" $registers $beyond $spare_radius $worst $worst_register]

  # Every input of a cluster is on its own tie cell's net, which nothing else reads, and no
  # output but the tie cell's drives a net. The gates and tie cell are dont_touch, the flop not.
  set faults {}
  set flop_faults {}
  dict for {index insts} $clusters {
    set tie [lsearch -inline -glob [lmap inst $insts {$inst getName}] spare_${index}_tie]
    set tie_net NULL
    if {$tie ne ""} {
      foreach iterm [[$block findInst $tie] getITerms] {
        if {[$iterm isOutputSignal]} { set tie_net [$iterm getNet] }
      }
    }
    if {$tie_net eq "NULL"} {
      lappend faults "cluster $index has no tie net"
      continue
    }
    foreach iterm [$tie_net getITerms] {
      if {![string match spare_${index}_* [[$iterm getInst] getName]]} {
        lappend faults "[$tie_net getName] reaches [[$iterm getInst] getName]"
      }
    }
    if {[llength [$tie_net getBTerms]]} { lappend faults "[$tie_net getName] reaches a port" }
    foreach inst $insts {
      set name [$inst getName]
      set flop [string match spare_${index}_flop* $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $net ne $tie_net} {
          lappend [expr {$flop ? "flop_faults" : "faults"}] "$name/$pin not tied"
        }
        if {[$iterm isOutputSignal] && $name ne $tie && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend [expr {$flop ? "flop_faults" : "faults"}] "$name/$pin drives [$net getName]"
        }
      }
      if {$flop && [$inst isDoNotTouch]} { lappend flop_faults "$name is dont_touch" }
      if {!$flop && ![$inst isDoNotTouch]} { lappend faults "$name is not dont_touch" }
    }
    if {[string match *hi* [[[$block findInst $tie] getMaster] getName]]} {
      foreach inst $insts {
        if {[string match spare_${index}_flop* [$inst getName]]} { lappend flop_faults "[$inst getName] has its reset tied high" }
      }
    }
  }
  judge spare_ties [expr {[dict size $clusters] > 0 && [llength $faults] == 0}] "faults: [llength $faults] [lrange $faults 0 4]"
  set flop_count [expr {[dict size $clusters] - $gate_clusters}]
  judge spare_flops [expr {[llength $flop_faults] == 0}] \
    "$flop_count flops, reset held, off the chains; faults: [llength $flop_faults] [lrange $flop_faults 0 4]"

  # gates only where the centre lies in a channel of the busy band, and a flop everywhere else
  if {[llength $busy_band]} {
    set busy [busy_band_boxes $block]
    set misplaced {}
    foreach centre $centres {
      lassign $centre index x y
      if {![dict exists $kinds $index]} { continue }
      set inside [in_boxes $x $y $busy]
      if {$inside != ([dict get $kinds $index] eq "gates")} {
        lappend misplaced [format "%s cluster %d at %.1f %.1f" [dict get $kinds $index] $index [microns $x] [microns $y]]
      }
    }
    judge spare_band [expr {[llength $busy] > 0 && [llength $misplaced] == 0}] \
      "$gate_clusters clusters of gates only in [llength $busy] channels from [join $busy_band { to }] um; misplaced: [lrange $misplaced 0 4]"
  }
}

counts
