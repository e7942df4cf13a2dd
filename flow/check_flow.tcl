source flow/$::env(LEVEL)/load.tcl

# A finding fails unless signoff/pending lists its key, LEVEL_NAME.
source flow/pending.tcl
open_list $::env(LEVEL) $::env(PENDING)

read_db $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_corner_spef $::env(SPEF)
set block [ord::get_db_block]

# every endpoint constrained and clocked
set setup_report $::env(REPORT_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set file [open $setup_report]
set lines [split [read $file] \n]
close $file

# An input port that no pin reads starts no path, so it is no unconstrained path: the
# interface ignores the APB address bits below the word. A spare flop's clock is tied low,
# so it is no unclocked register. Any other listed endpoint or pin fails.
set gaps {}
set unread {}
set spare_clocks {}
set listing ""
foreach line $lines {
  if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.} $line]} {
    set listing endpoints
  } elseif {[regexp {^Warning: There (are|is) \d+ unclocked register/latch pins?\.} $line]} {
    set listing unclocked
  } elseif {$listing eq "unclocked" && [regexp {^\s+(spare_\d+_flop)/CLK$} $line -> name]} {
    lappend spare_clocks $name
  } elseif {[regexp {^Warning: } $line]} {
    set listing ""
    lappend gaps $line
  } elseif {$listing eq "endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" \
        || [llength [[$bterm getNet] getITerms]] == 0)} {
      lappend unread $name
    } else {
      lappend gaps "unconstrained endpoint $name"
    }
  } elseif {[string trim $line] ne ""} {
    lappend gaps "unread line: $line"
  }
}
judge constraints [expr {[llength $gaps] == 0}] \
  "[llength $gaps] gaps in $setup_report [lrange $gaps 0 1], unread inputs without loads: [llength $unread] $unread, spare flops with a tied clock: [llength $spare_clocks]"

# macros placed, fixed, inside the core and apart
set core [$block getCoreArea]
set bad {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad [$inst getName]
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend bad "[$inst getName] over [$other getName]"
    }
  }
  lappend macros $inst
}
judge macros [expr {[llength $macros] > 0 && [llength $bad] == 0}] "[llength $macros] macros, faults: [lrange $bad 0 4]"

# every supply pin on its net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} { continue }
    if {[$iterm getNet] eq "NULL"} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
judge supply [expr {[llength $loose] == 0}] "[llength $loose] supply pins on no net [lrange $loose 0 4]"

# every signal net with two or more pins has wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
judge unrouted [expr {[llength $unrouted] == 0}] "[llength $unrouted] nets without wires [lrange $unrouted 0 4]"

# router violations as the last detailed route left them
if {![file exists $::env(DRC_REPORT)]} { error "no router report $::env(DRC_REPORT)" }
set file [open $::env(DRC_REPORT)]
set violations [regexp -all {violation type:} [read $file]]
close $file
judge router_drc [expr {$violations == 0}] "$violations violations in $::env(DRC_REPORT)"

# slack at both corners from the extracted parasitics
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  judge setup_$corner [expr {$setup >= 0}] [format "worst setup slack %.3f ns" $setup]
  judge hold_$corner [expr {$hold >= 0}] [format "worst hold slack %.3f ns" $hold]
}

counts
