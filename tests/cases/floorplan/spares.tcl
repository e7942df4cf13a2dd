# The case's DEF with spare clusters placed by the flow, written as a database, since a DEF
# carries no dont_touch. FAULT=far moves the first cluster into the north row, out of reach.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
source flow/stages.tcl
source $::env(SETTINGS)
source flow/spares.tcl

place_spares

if {[info exists ::env(FAULT)] && $::env(FAULT) eq "far"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set north [lindex [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]] end]
  lassign $north row y
  set x [expr {round(80 * $dbu)}]
  foreach inst [dict get [spare_clusters $block] 0] {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

write_db $::env(DATABASE)
