source flow/checks/flat_session.tcl

# worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $reports/hold.rpt

# A miss is open, not failed, where signoff/pending lists lpm_top_flat_MODE_CORNER_CHECK.
source flow/pending.tcl
set pending [pending_keys $::env(PENDING)]
set failed 0
proc result {ok message} {
  set key "lpm_top_flat_$::mode\_$::corner\_[lindex [split $message :] 0]"
  if {$ok} {
    puts "pass $::mode $::corner $message"
  } elseif {$key in $::pending} {
    puts "open $::mode $::corner $message (listed as $key)"
  } else {
    puts "FAIL $::mode $::corner $message"
    incr ::failed
  }
}

# Every driver must have its wires from a SPEF, or its delays are too short. An output on no
# net, such as a spare cell's, drives no wire and is counted apart.
source flow/checks/annotation.tcl
set file [open $reports/annotation.rpt]
set annotation [read $file]
close $file
if {[catch {unannotated_drivers $annotation} drivers]} {
  result 0 "parasitics: $drivers in $reports/annotation.rpt"
} else {
  dict with drivers {
    result [expr {$missing + $partial == 0}] \
      "parasitics: $missing drivers without parasitics, $partial in part, $open outputs on no net left out [lrange $names 0 4]"
  }
}

# A session without a constrained path gives an infinite slack, which is no pass.
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    result 0 "$check: no constrained path"
    continue
  }
  result [expr {$slack >= 0}] "$check: worst slack [format %.3f $slack] ns"

  puts "  ten worst $check ends (ns, group, end)"
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 9] {
    puts [format "  %8s  %-12s %s" [sta::format_time [$end slack] 3] [$end path_group] \
      [get_full_name [[$end vertex] pin]]]
  }
}

exit [expr {$failed > 0}]
