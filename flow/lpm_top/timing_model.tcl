source flow/lpm_top/settings.tcl

# One corner a session, because a view written with several corners loaded takes the slow
# corner's clock-to-output and would hide hold misses at the top.
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
}

read_db $::env(PARTITION_ODB)
source $platform_dir/setRC.tcl

# behind the partition's clock tree its insertion delay counts into every arc
if {$::env(PARTITION_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$::env(PARTITION_TREE)} {
  set_propagated_clock [all_clocks]
}
if {$::env(PARTITION_SPEF) ne ""} {
  read_spef $::env(PARTITION_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name lpm_domain_$corner -cell_name lpm_domain $::env(TIMING_MODEL)
