source flow/checks/flat_session.tcl

proc stop {message} {
  puts "FAIL $::mode $::corner $message"
  exit 1
}

# reference pin of the port budgets, as the top's SDC asks for it
set clock [dict get {func clk_core shift scan_clk mbist clk_core} $mode]
set budget [at_mean_arrival $clock]
if {![dict exists $budget -reference_pin]} {
  stop "reference: at_mean_arrival gives no reference pin for $clock ($budget)"
}
set reference [dict get $budget -reference_pin]

# early and late arrival of the clock's rising edge at a clock pin, derates included
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($::clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    stop "arrival: no rising $::clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

set reference_early [lindex [clock_arrival $reference] 0]
puts [format "reference %s %s %s: %s, early arrival %.3f ns" $mode $corner $clock \
  [get_full_name $reference] $reference_early]

# the clock's registers by instance, macros aside
set clock_pins {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {![get_property $cell is_macro]} {
    dict set clock_pins [get_full_name $cell] $pin
  }
}

set instances $::env(PARTITION_INSTANCES)
proc partition_of {name} {
  foreach instance $::instances {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return ""
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return none
  }
  format %.3f $slack
}

# Each pin's walk keeps the registers of the clock within the scope (a partition instance,
# or the top for an empty scope). Other ends with a hold check are counted as left out.
# The walks start at the partitions' own pins, because get_fanout does not cross into a
# partition from a pin of the top.
set ports_file [open $reports/ports.rpt w]
puts $ports_file [format "%-10s %-28s %5s %9s %10s  %s" group port ends lateness "hold slack" \
  "latest register"]
set arrivals {}
set groups {}
proc measure {group pins scope} {
  set registers {}
  set left_out {}
  set reaching 0
  set worst ""
  set group_slack ""
  foreach pin $pins {
    set port [get_full_name $pin]
    set ends 0
    set latest ""
    set port_slack ""
    foreach end [get_fanout -from $pin -endpoints_only] {
      set slack [get_property $end slack_min]
      set timed [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
      set cell ""
      if {![get_property $end is_port]} {
        set cell [get_full_name [get_property $end instance]]
      }
      if {![dict exists $::clock_pins $cell] || [partition_of $cell] ne $scope} {
        if {$timed} {
          dict set left_out [get_full_name $end] 1
        }
        continue
      }

      if {![dict exists $::arrivals $cell]} {
        dict set ::arrivals $cell [clock_arrival [dict get $::clock_pins $cell]]
      }
      set late [lindex [dict get $::arrivals $cell] 1]
      dict set registers $cell 1
      incr ends
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late $cell $port]
      }
      if {$timed && ($port_slack eq "" || $slack < $port_slack)} {
        set port_slack $slack
      }
    }
    if {!$ends} continue

    incr reaching
    puts $::ports_file [format "%-10s %-28s %5d %9.3f %10s  %s" $group $port $ends \
      [expr {[lindex $latest 0] - $::reference_early}] [slack_text $port_slack] [lindex $latest 1]]
    if {$worst eq "" || [lindex $latest 0] > [lindex $worst 0]} {
      set worst $latest
    }
    if {$port_slack ne "" && ($group_slack eq "" || $port_slack < $group_slack)} {
      set group_slack $port_slack
    }
  }
  if {![dict size $registers]} {
    stop "$group: no register of $::clock reached from [llength $pins] pins"
  }
  dict set ::groups $group [list $reaching [dict size $registers] [dict size $left_out] \
    {*}$worst $group_slack]
}

# partition inputs that the top drives, clock aside
foreach instance $instances {
  set pins {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin clocks] eq ""} {
      lappend pins $pin
    }
  }
  measure $instance $pins $instance
}

# partition outputs into top registers
set pins {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
}
measure outputs $pins ""

# Only the top's inputs with arrivals of the reference's clock are taken. The others carry
# a constant in this mode or have their budgets on another clock.
set pins {}
foreach port [all_inputs] {
  if {[get_property $port clocks] eq ""
      && $clock in [lmap domain [get_property $port clock_domains] {get_name $domain}]} {
    lappend pins $port
  }
}
measure top_inputs $pins ""
close $ports_file

# group table
set file [open $reports/lateness.rpt w]
puts $file [format "reference %s (%s), early arrival %.3f ns, %s mode, %s corner" \
  [get_full_name $reference] $clock $reference_early $mode $corner]
puts $file ""
puts $file [format "%-10s %5s %9s %8s %12s %9s %10s  %s" group ports registers "left out" \
  "late arrival" lateness "hold slack" "latest register, from port"]
dict for {group values} $groups {
  lassign $values reaching count left_out late cell port slack
  set lateness [expr {$late - $reference_early}]
  puts $file [format "%-10s %5d %9d %8d %12.3f %9.3f %10s  %s, from %s" $group $reaching $count \
    $left_out $late $lateness [slack_text $slack] $cell $port]
  if {$slack eq ""} {
    set hold "no hold check at these ends"
  } else {
    set hold [format "worst hold slack %.3f ns" $slack]
  }
  puts [format "lateness %s %s %s: %.3f ns at %s from %s, %s" $mode $corner $group $lateness \
    $cell $port $hold]
}
close $file
