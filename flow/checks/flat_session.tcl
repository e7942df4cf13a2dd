set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORT_DIR)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $reports

# one corner a session
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# The partition enters by its own netlist, not by its timing view, so that every path through
# it is timed on its own cells and wires.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design -hier lpm_top

# parasitics, the partition's once for each instance, ahead of the constraints as sign-off
# reads them, since the port budgets' reference pin is chosen by its clock arrival
read_spef $::env(TOP_SPEF)
foreach instance $::env(PARTITION_INSTANCES) {
  read_spef -path $instance $::env(PARTITION_SPEF)
}
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt

# behind the trees the port budgets count from the registers' mean clock arrival
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/lpm_top_$mode.sdc
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
