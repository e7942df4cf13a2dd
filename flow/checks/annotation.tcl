# Drivers that the SPEFs leave without parasitics, from report_parasitic_annotation
# -report_unannotated, as a dict: listed, open, missing, partial, names. An output on no net,
# such as a spare cell's, drives no wire and counts as open. Unreadable text is an error.
proc unannotated_drivers {text} {
  set lines [split $text "\n"]
  set counts [lsearch -all -inline -regexp $lines {^Found \d+ (partially )?unannotated drivers}]
  if {[llength $counts] != 2
      || ![regexp {^Found (\d+) unannotated} [lindex $counts 0] -> listed]
      || ![regexp {^Found (\d+) partially} [lindex $counts 1] -> partial]} {
    error "no annotation counts from report_parasitic_annotation"
  }
  set open 0
  set names {}
  foreach line [lrange $lines [expr {[lsearch -exact $lines [lindex $counts 0]] + 1}] end] {
    set name [string trim $line]
    if {$name eq ""} { continue }
    if {[string match "Found *" $name]} { break }
    # a netlist gives an open pin no net, a database the net NULL
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      incr open
    } else {
      lappend names $name
    }
  }
  if {$open + [llength $names] != $listed} {
    error "$listed unannotated drivers counted, [expr {$open + [llength $names]}] listed"
  }
  return [dict create listed $listed open $open missing [llength $names] partial $partial names $names]
}
