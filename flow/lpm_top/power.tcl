add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set supply(VDD) [$block findNet VDD]
set supply(VSS) [$block findNet VSS]
foreach net {VDD VSS} { set wire($net) [odb::dbSWire_create $supply($net) ROUTED] }

# The kit allows top metal at most 30 um wide without a slit (Slt.c), so a wider strap is laid
# as strips with slits of the wide-line spacing along its length.
proc slices {x0 y0 x1 y1 {axis ""}} {
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  if {$axis eq ""} { set axis [expr {$x1 - $x0 <= $y1 - $y0 ? "x" : "y"}] }
  if {$width <= $::slot_width} { return [list [list $x0 $y0 $x1 $y1]] }
  set count [expr {int(ceil(($width + $::wide_spacing) / ($::slot_width + $::wide_spacing)))}]
  set size [expr {($width - ($count - 1) * $::wide_spacing) / double($count)}]
  set boxes {}
  for {set index 0} {$index < $count} {incr index} {
    set low [expr {$index * ($size + $::wide_spacing)}]
    if {$axis eq "x"} {
      lappend boxes [list [expr {$x0 + $low}] $y0 [expr {$x0 + $low + $size}] $y1]
    } else {
      lappend boxes [list $x0 [expr {$y0 + $low}] $x1 [expr {$y0 + $low + $size}]]
    }
  }
  return $boxes
}

proc strap {net layer x0 y0 x1 y1} {
  foreach box [slices $x0 $y0 $x1 $y1] {
    lassign $box bx0 by0 bx1 by1
    odb::dbSBox_create $::wire($net) $layer [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1] STRIPE
  }
}

# partition supply pins, each a full-height TopMetal1 strap, which an abstract may give in pieces
set pins {}
foreach inst $partitions {
  set transform [$inst getTransform]
  foreach net {VDD VSS} {
    set spans [dict create]
    foreach mpin [[[$inst findITerm $net] getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} { continue }
        set rect [$box getBox]
        $transform apply $rect
        set key [list [microns [$rect xMin]] [microns [$rect xMax]]]
        set y0 [microns [$rect yMin]]
        set y1 [microns [$rect yMax]]
        if {[dict exists $spans $key]} {
          lassign [dict get $spans $key] low high
          set y0 [expr {min($y0, $low)}]
          set y1 [expr {max($y1, $high)}]
        }
        dict set spans $key [list $y0 $y1]
      }
    }
    # The macro grids add short TopMetal1 pieces beside the strips, which take no overlay.
    set box [$inst getBBox]
    dict for {key span} $spans {
      lassign $span y0 y1
      if {$y0 > [microns [$box yMin]] + 1.0 || $y1 < [microns [$box yMax]] - 1.0} { continue }
      lappend pins [list $net {*}$key {*}$span]
    }
  }
}
set pins [lsort -real -index 1 $pins]
if {[llength $pins] < 8} { error "power: the partitions show [llength $pins] TopMetal1 supply pins" }

# each overlay is as wide as its neighbours allow under the wide-line spacing
set centres [lmap pin $pins {expr {([lindex $pin 1] + [lindex $pin 2]) / 2.0}}]
set halves {}
set count [llength $pins]
for {set index 0} {$index < $count} {incr index} {
  set half [expr {$overlay_width / 2.0}]
  foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
    if {$neighbour < 0 || $neighbour >= $count} { continue }
    set distance [expr {abs([lindex $centres $neighbour] - [lindex $centres $index])}]
    set half [expr {min($half, ($distance - $wide_spacing) / 2.0)}]
  }
  set pin_half [expr {([lindex $pins $index 2] - [lindex $pins $index 1]) / 2.0}]
  if {$half < $pin_half} { error "power: partition straps near [lindex $centres $index] um are too close for overlays" }
  lappend halves [expr {floor($half * 100) / 100.0}]
}
puts [format "power: %d partition straps, overlays %.2f to %.2f um wide" $count \
  [expr {2 * [tcl::mathfunc::min {*}$halves]}] [expr {2 * [tcl::mathfunc::max {*}$halves]}]]

# headers over the route stores, VDD to the north, with the east rails beside the last partition
set vdd_header_top [expr {$store_y + $store_height - $wide_spacing}]
set vdd_header_bottom [expr {$vdd_header_top - $header_width}]
set vss_header_top [expr {$vdd_header_bottom - $wide_spacing}]
set vss_header_bottom [expr {$vss_header_top - $header_width}]
set vdd_rail_west [expr {$die_width - $east_rail_width}]
set vss_rail_east [expr {$vdd_rail_west - $wide_spacing}]
set vss_rail_west [expr {$vss_rail_east - $east_rail_width}]

# North taps where the chip's ring meets the north edge, VDD to the west of VSS. Each VSS tap
# is centred on the nearest VSS strap, so that the tap, the header and the strap meet on one
# line of the drop analysis' nodes; partly overlapping, they were joined weakly.
set vss_tap_centres {}
foreach {part whole} {1 6 1 2 5 6} {
  set nominal [expr {$die_width * $part / $whole + ($wide_spacing + $tap_width) / 2.0}]
  set vss_centre ""
  foreach pin $pins centre $centres {
    if {[lindex $pin 0] ne "VSS"} { continue }
    if {$vss_centre eq "" || abs($centre - $nominal) < abs($vss_centre - $nominal)} { set vss_centre $centre }
  }
  lappend vss_tap_centres $vss_centre
}

# TopMetal2 on every partition strap, from the south edge over the buffer strip to the headers.
# Under a VSS tap the strap ends in the header's southern strip: carried on through the header,
# it filled the slit between the tap's strips, and tap, header and strap made one plate wider
# than Slt.c allows (run lpm_top-04).
set band_bottom [expr {$store_y - $store_pin_keepout / 2.0}]
set header_strip [lindex [slices 0 $vss_header_bottom 1000 $vss_header_top y] 0]
foreach pin $pins centre $centres half $halves {
  lassign $pin net x0 x1 y0 y1
  set top [expr {$net eq "VSS" ? $vss_header_top : $vss_header_bottom - $wide_spacing}]
  if {$net eq "VSS" && $centre in $vss_tap_centres} { set top [lindex $header_strip 3] }
  strap $net $tm2 [expr {$centre - $half}] 0 [expr {$centre + $half}] $top

  # TopMetal1 under the strap feeds the rows of the strip, and in the store band it reaches
  # the headers, VDD passing under the VSS header. North of the partition it is wider than the
  # pin, since the partition's whole current enters the pin's end there.
  set tm1_x0 [expr {$centre - $strap_tm1_width / 2.0}]
  set tm1_x1 [expr {$centre + $strap_tm1_width / 2.0}]
  strap $net $tm1 $x0 0 $x1 $y0
  strap $net $tm1 $tm1_x0 $band_bottom $tm1_x1 [expr {$net eq "VSS" ? $vss_header_top : $vdd_header_top}]
}

# The rows between the partitions and the stores are fed by Metal2 straps, joined to TopMetal1
# over the first rows of the band and in the stores' keep-out, because stacks of vias down to
# every rail took horizontal tracks and their columns were the crowded spots of global routing.
# The south joint spans a few rows, for the cuts that the feed's current needs. The north joint
# stays short: a longer one under the centre tap drew current along the last row's Metal1 rails
# from the neighbouring feeds (run lpm_top-04).
set m2 [$tech findLayer Metal2]
foreach inst $partitions {
  set box [$inst getBBox]
  set feed_bottom [expr {[microns [$box yMax]] + $halo_north}]
  foreach pin $pins centre $centres {
    lassign $pin net x0 x1 y0 y1
    if {$x0 < [microns [$box xMin]] || $x1 > [microns [$box xMax]]} { continue }
    strap $net $m2 [expr {$centre - $feed_width / 2.0}] $feed_bottom [expr {$centre + $feed_width / 2.0}] [expr {$band_bottom + 2.0}]
    strap $net $tm1 $x0 $y1 $x1 $feed_bottom
    strap $net $tm1 [expr {$centre - $strap_tm1_width / 2.0}] $feed_bottom [expr {$centre + $strap_tm1_width / 2.0}] \
      [expr {$feed_bottom + $joint_rows * $row_height}]
  }
}

# the north taps; VDD's header opens for each VSS tap, whose pieces join through the
# TopMetal1 straps below
set header_gaps {}
foreach vss_centre $vss_tap_centres {
  set vss_tap [list [expr {$vss_centre - $tap_width / 2.0}] [expr {$vss_centre + $tap_width / 2.0}]]
  set vdd_tap [list [expr {[lindex $vss_tap 0] - $wide_spacing - $tap_width}] [expr {[lindex $vss_tap 0] - $wide_spacing}]]
  strap VDD $tm2 [lindex $vdd_tap 0] $vdd_header_bottom [lindex $vdd_tap 1] $die_height
  strap VSS $tm2 [lindex $vss_tap 0] $vss_header_bottom [lindex $vss_tap 1] $die_height
  lappend taps [list VDD {*}$vdd_tap [expr {$die_height - $tap_width}] $die_height]
  lappend taps [list VSS {*}$vss_tap [expr {$die_height - $tap_width}] $die_height]
  lappend header_gaps [expr {[lindex $vss_tap 0] - $wide_spacing}] [expr {[lindex $vss_tap 1] + $wide_spacing}]
  puts [format "power: north taps VDD %.2f to %.2f, VSS %.2f to %.2f um" {*}$vdd_tap {*}$vss_tap]
}
set x 0.0
foreach {gap_west gap_east} $header_gaps {
  strap VDD $tm2 $x $vdd_header_bottom $gap_west $vdd_header_top
  set x $gap_east
}
strap VDD $tm2 $x $vdd_header_bottom $die_width $vdd_header_top

# TopMetal1 joins the VDD header across each opening, so that each tap feeds the header both
# ways; fed from one end only, every section ran 1,100 um to its tap
foreach {gap_west gap_east} $header_gaps {
  strap VDD $tm1 [expr {$gap_west - $header_bridge_overlap}] $vdd_header_bottom \
    [expr {$gap_east + $header_bridge_overlap}] $vdd_header_top
}
strap VSS $tm2 0 $vss_header_bottom $vss_rail_east $vss_header_top

# taps on the east edge, VDD to the south of VSS; the VSS stubs cross the VDD rail
# through openings that its TopMetal1 bridges
set rail_gaps {}
foreach {part whole} {1 3 2 3} {
  set centre [expr {$die_height * $part / $whole}]
  set vdd_tap [list [expr {$centre - $wide_spacing / 2.0 - $tap_width}] [expr {$centre - $wide_spacing / 2.0}]]
  set vss_tap [list [expr {$centre + $wide_spacing / 2.0}] [expr {$centre + $wide_spacing / 2.0 + $tap_width}]]
  strap VSS $tm2 $vss_rail_west [lindex $vss_tap 0] $die_width [lindex $vss_tap 1]
  lappend taps [list VDD $vdd_rail_west $die_width {*}$vdd_tap]
  lappend taps [list VSS [expr {$die_width - $east_rail_width}] $die_width {*}$vss_tap]
  lappend rail_gaps [expr {[lindex $vss_tap 0] - $wide_spacing}] [expr {[lindex $vss_tap 1] + $wide_spacing}]
}
set y 0.0
foreach {gap_south gap_north} $rail_gaps {
  strap VDD $tm2 $vdd_rail_west $y $die_width $gap_south
  set y $gap_north
}
strap VDD $tm2 $vdd_rail_west $y $die_width $vdd_header_top
strap VDD $tm1 $vdd_rail_west 0 $die_width $vdd_header_top
strap VSS $tm2 $vss_rail_west 0 $vss_rail_east $vss_header_top
strap VSS $tm1 $vss_rail_west 0 $vss_rail_east $vss_header_top

# the taps are the block's supply pins
foreach net {VDD VSS} {
  set bterm [odb::dbBTerm_create $supply($net) $net]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $supply($net) setSpecial
  set bterm_of($net) $bterm
}
foreach tap $taps {
  lassign $tap net x0 x1 y0 y1
  set bpin [odb::dbBPin_create $bterm_of($net)]
  foreach box [slices $x0 $y0 $x1 $y1 [expr {$y1 >= $die_height ? "x" : "y"}]] {
    lassign $box bx0 by0 bx1 by1
    odb::dbBox_create $bpin $tm2 [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
  }
  $bpin setPlacementStatus FIRM
}

# wide TopMetal2 lines side by side over 50 um keep 5 um apart
set boxes {}
foreach net {VDD VSS} {
  foreach swire [$supply($net) getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} { continue }
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
}
set faults 0
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    if {$a eq $b} { continue }
    set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
    set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
    if {$gap_x > 0 && $gap_y < -50.0 && $gap_x < $wide_spacing - 1e-6 && max($ax1 - $ax0, $bx1 - $bx0) > 5.0} { incr faults }
    if {$gap_y > 0 && $gap_x < -50.0 && $gap_y < $wide_spacing - 1e-6 && max($ay1 - $ay0, $by1 - $by0) > 5.0} { incr faults }
  }
}
puts "power: [llength $boxes] TopMetal2 shapes, $faults pairs closer than the wide-line spacing"
if {$faults > 0} { error "power: TopMetal2 wide-line spacing broken" }

# rails of the rows, the route stores' Metal4 pins crossed by Metal5, and vias wherever
# a strap meets another of its net
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal2}
add_pdn_connect -grid core -layers {Metal2 TopMetal1}

define_pdn_grid -name store -macro -cells $store_master -grid_over_boundary
add_pdn_stripe -grid store -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2.0}]
add_pdn_connect -grid store -layers {Metal4 Metal5}
add_pdn_connect -grid store -layers {Metal5 TopMetal1}

define_pdn_grid -name overlay -existing
add_pdn_connect -grid overlay -layers {TopMetal1 TopMetal2}

pdngen

# The rows run under the east rails, where pdngen stacks vias down to every Metal1 rail. Each
# full-width row then drew the supply of 100 um of cells from its end over Metal1, so there
# the stacks and their pads are taken out and the row is fed by the straps above it. The
# short rows beside the partitions keep theirs, since nothing else reaches them.
set stacks 0
foreach net {VDD VSS} {
  set long_rails {}
  foreach swire [$supply($net) getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal1" && [microns [$box xMin]] < $vss_rail_west / 2.0} {
        lappend long_rails [list [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
  foreach swire [$supply($net) getSWires] {
    foreach box [$swire getWires] {
      if {[microns [$box xMin]] < $vss_rail_west} { continue }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {[[$via getTopLayer] getName] eq "TopMetal2"} { continue }
      } elseif {[[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        continue
      }
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set on_long_rail 0
      foreach rail $long_rails {
        if {$y >= [lindex $rail 0] && $y <= [lindex $rail 1]} { set on_long_rail 1; break }
      }
      if {!$on_long_rail} { continue }
      odb::dbSBox_destroy $box
      incr stacks
    }
  }
}
puts "power: $stacks vias and pads under the east rails taken out"
