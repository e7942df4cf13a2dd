# the final database with its parasitics, or the view alone in a shell
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
if {$::env(VIEW) eq "layout"} {
  read_db $::env(DESIGN)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)

  source flow/checks/annotation.tcl
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set drivers [unannotated_drivers $annotation]
  if {[dict get $drivers missing] + [dict get $drivers partial] > 0} {
    error "[dict get $drivers missing] drivers without parasitics, [dict get $drivers partial] in part"
  }
} else {
  read_verilog $::env(SHELL_NETLIST)
  link_design $::env(SHELL_TOP)
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

set out [open $::env(OUTPUT) w]
puts $out "kind,port,clock,edge,ns"

# clock to output, late and early, from the arrivals at each output
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  with_output_to_variable text { report_arrival -digits 6 [sta::get_port_pin $port] }
  set found 0
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock clock_edge \
        rise_early rise_late fall_early fall_late]} {
      continue
    }
    incr found
    set kind [expr {$clock_edge eq "^" ? "clock_to_output" : "clock_to_output_falling"}]
    puts $out "$kind,$name,$clock,rise,$rise_late"
    puts $out "$kind,$name,$clock,fall,$fall_late"
    puts $out "${kind}_early,$name,$clock,rise,$rise_early"
    puts $out "${kind}_early,$name,$clock,fall,$fall_early"
  }
  if {!$found} {
    puts $out "other,$name,,rise,"
  }
}

# Setup and hold of each input against its own clock, from the worst path of each edge:
# the period less the arrival at the port and the slack, or the arrival less the hold
# slack. Both sessions count the clock's uncertainty into them alike. Paths under an
# exception or from an input without a clock are listed as other.
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        puts $out "other,$name,,$edge,"
      }
      foreach end $ends {
        set group [$end path_group]
        set clock [get_property $end startpoint_clock]
        if {$clock eq "" || [get_name $clock] ne $group} {
          puts $out "other,$name,$group,$edge,"
          continue
        }
        set arrival [get_property [lindex [get_property $end points] 0] arrival]
        set slack [get_property $end slack]
        if {$check eq "setup"} {
          set figure [expr {[get_property $clock period] - $arrival - $slack}]
        } else {
          set figure [expr {$arrival - $slack}]
        }
        puts $out [format "%s,%s,%s,%s,%.6f" $check $name $group $edge $figure]
      }
    }
  }
}
close $out
