proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} { continue }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $enable_net
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
}

proc clock_root {net} {
  # follow the clock back through buffers, inverters and clock gates to a port or to the cell that starts the tree
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set next [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set next [[$inst findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
    if {$next eq "NULL"} { return [$net getName] }
    set net $next
  }
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch {chain_count first_bit scan_in scan_out band_height first_stage_pattern report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_height * $dbu)}]

  # order every scan flop by clock tree, then along a serpentine of horizontal bands
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set location [$inst getLocation]
    set row [expr {[lindex $location 1] / $band}]
    set x [expr {$row % 2 ? -[lindex $location 0] : [lindex $location 0]}]
    lappend flops [list $root $row $x $inst]
  }
  set flops [lsort -index 2 -integer $flops]
  set flops [lsort -index 1 -integer $flops]
  set flops [lsort -index 0 $flops]
  set total [llength $flops]
  if {$total < $chain_count} { error "scan: $total flops for $chain_count chains" }

  set tie_high [$db findMaster sg13g2_tiehi]
  set lockup_master [$db findMaster sg13g2_dllrq_1]
  set lockups 0
  set out [open $report w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $flops $first $last]

    # a synchronizer's first stage never drives the scan output: the last other flop moves to the end
    set tail [llength $members]
    while {[incr tail -1] >= 0 && [string match $first_stage_pattern [[lindex $members $tail 3] getName]]} {}
    if {$tail < 0} { error "scan: chain $chain holds synchronizer stages only" }
    set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

    set bit [expr {$first_bit + $chain}]
    set previous [[$block findBTerm "$scan_in\[$bit\]"] getNet]
    set previous_root ""
    set previous_clock ""
    foreach member $members {
      lassign $member root row x inst
      if {$previous_root ne "" && $root ne $previous_root} {
        # a latch, open while the launching clock is low, holds the bit across the change of clock tree
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        set tie [odb::dbInst_create $block $tie_high "scan_lockup_${chain}_${lockups}_tie"]
        set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_high"]
        set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect $previous_clock
        [$latch findITerm D] connect $previous
        [$latch findITerm Q] connect $latch_net
        lassign [$inst getLocation] lx ly
        $latch setLocation $lx $ly
        $latch setPlacementStatus PLACED
        $tie setLocation $lx $ly
        $tie setPlacementStatus PLACED
        set previous $latch_net
        incr lockups
      }
      [$inst findITerm SCD] connect $previous
      set previous [scan_output_net $inst]
      set previous_root $root
      set previous_clock [[$inst findITerm CLK] getNet]
    }

    # the scan output leaves its constant driver for the last flop of the chain
    set port [$block findBTerm "$scan_out\[$bit\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      remove_dangling_drivers $old
    }
    $port connect $previous
    puts $out "chain $chain: [llength $members] flops, from [[lindex $members 0 3] getName] to [[lindex $members end 3] getName]"
  }
  puts $out "lockup latches: $lockups"
  close $out
  puts "scan: $total flops in $chain_count chains, $lockups lockup latches"
}

proc remove_dangling_drivers {net} {
  # drop a net that nothing reads any more, with the buffer or tie cell that drove it
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0} { return }
    set next "NULL"
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} { return }
      set input [$driver findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}
