# Until the final netlists and SPEF exist, the flat timing runs on a placed database, written
# out as a netlist and as a SPEF of the wires estimated from the placement.
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach liberty [split [string trim $::env(EXTRA_LIBERTY)]] {
  read_liberty $liberty
}

read_db $::env(DESIGN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

write_verilog $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)

if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
  puts "FAIL no parasitics written to $::env(SPEF)"
  exit 1
}
