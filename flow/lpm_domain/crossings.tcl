# A net with pins both south and north of a strip can only cross it in the corridor or the west
# margin, so these counts, grouped by the registers that drive the nets, say what fills them.

set block [ord::get_db_block]

# strips, south to north
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend strips [list [lindex [split [$inst getName] .] 0] [$box yMin] [$box yMax]]
  }
}
set strips [lsort -integer -index 1 $strips]

proc sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  return [string match -nocase {sg13g2_*d[fl]*} [$master getName]]
}

# register name without bits, generate indices and the synthesis suffix
proc origin_name {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} { return "[lindex [split $name .] 0] macro" }
  regsub -all {\\} $name {} name
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

# registers, macros and ports at the start of the logic that drives a net
array set origins_of {}
proc net_origins {net depth} {
  global origins_of
  set id [$net getId]
  if {[info exists origins_of($id)]} { return $origins_of($id) }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend found "port [regsub {\[[0-9]+\]} [$bterm getName] {}]" }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      lappend found [origin_name $inst]
    } elseif {$depth > 24} {
      lappend found "deep logic"
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[net_origins [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  set origins_of($id) $found
  return $found
}

# a crossing counts for scan, reset or a clock gate's enable when only such pins lie on the far side
proc sink_kind {iterm} {
  set pin [[$iterm getMTerm] getName]
  switch -- $pin {
    SCD - SCE { return scan }
    RESET_B { return reset }
    GATE { return enable }
    CLK - A_CLK { return clock }
  }
  return data
}

proc pin_y {object} {
  set box [$object getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc group_of {origins kinds} {
  if {[llength $kinds] == 1 && [lindex $kinds 0] ne "data"} {
    return [dict get {scan "scan chain and enable" reset reset enable "clock gate enables" clock clock} [lindex $kinds 0]]
  }
  set text [join $origins " "]
  foreach {pattern group} {
    {port upd_|u_issue.buffer_|u_issue.near_|u_issue.far_|u_issue.upd_ready} "update write"
    {u_error_log} "error record and status"
    {port sts_|sts_} "error record and status"
    {u_mbist|_bist|port bist_|bist_done} "BIST"
    {clear_address|mode} "clear and mode"
    {u_reset_sync|port rst_n} reset
    {port test_} "scan chain and enable"
    {u_meta_line} "metadata line"
    {g_port|u_respond|port req} "port logic"
    {_stage|macro|u_issue} "walk state"
  } {
    if {[regexp $pattern $text]} { return $group }
  }
  return other
}

set groups {}
array set count {}
array set listing {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
  set points {}
  foreach bterm [$net getBTerms] { lappend points [list [pin_y $bterm] data] }
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isOutputSignal]} {
      lappend points [list [pin_y $iterm] data]
    } else {
      lappend points [list [pin_y $iterm] [sink_kind $iterm]]
    }
  }
  if {[llength $points] < 2} { continue }
  set low [tcl::mathfunc::min {*}[lmap p $points {lindex $p 0}]]
  set high [tcl::mathfunc::max {*}[lmap p $points {lindex $p 0}]]

  foreach strip $strips {
    lassign $strip name bottom top
    if {!($low < $bottom && $high > $top)} { continue }
    if {[$net getSigType] eq "CLOCK"} {
      set group clock
    } else {
      # the pin kinds on the side away from the driver decide scan, reset and enables
      set driver_y ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver_y [pin_y $iterm] } }
      foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set driver_y [pin_y $bterm] } }
      set kinds {}
      foreach p $points {
        lassign $p y kind
        if {$driver_y ne "" && (($driver_y < $bottom && $y > $top) || ($driver_y > $top && $y < $bottom))} {
          lappend kinds $kind
        }
      }
      set group [group_of [net_origins $net 0] [lsort -unique $kinds]]
    }
    if {$group ni $groups} { lappend groups $group }
    incr count($name,$group)
    lappend listing($name) [list $group [$net getName] [net_origins $net 0]]
  }
}

# table of counts, then the nets themselves
set report [open $build/reports/2_place_crossings.rpt w]
set groups [lsort $groups]
puts $report [format "%-30s %s" group [join [lmap s $strips {format %10s [lindex $s 0]}] ""]]
set totals [lrepeat [llength $strips] 0]
foreach group $groups {
  set row {}
  set index 0
  foreach strip $strips {
    set n [expr {[info exists count([lindex $strip 0],$group)] ? $count([lindex $strip 0],$group) : 0}]
    lappend row [format %10d $n]
    lset totals $index [expr {[lindex $totals $index] + $n}]
    incr index
  }
  puts $report [format "%-30s %s" $group [join $row ""]]
}
puts $report [format "%-30s %s" total [join [lmap n $totals {format %10d $n}] ""]]
puts "crossings: [join [lmap s $strips n $totals {list [lindex $s 0] $n}] {, }]"
foreach strip $strips {
  set name [lindex $strip 0]
  puts $report "\n$name"
  if {![info exists listing($name)]} { continue }
  foreach entry [lsort -index 0 $listing($name)] {
    puts $report [format "  %-28s %-40s %s" {*}$entry]
  }
}
close $report
