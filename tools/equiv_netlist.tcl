# the layout database as a netlist, then a copy without the scan outputs, which the RTL ties low
read_db $::env(DESIGN)
write_verilog $::env(NETLIST)

set scan_out $::env(SCAN_OUT)
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regsub {\[\d+\]$} [$bterm getName] ""] eq $scan_out} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "no scan output $scan_out in $::env(DESIGN)"
}
write_verilog $::env(CHECK_NETLIST)
puts "$removed bits of $scan_out left out of $::env(CHECK_NETLIST)"
