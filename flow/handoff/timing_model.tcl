source flow/lpm_top/settings.tcl

# one corner a session, as for the partition's views
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit_dir/sg13g2_sram/lib/${store_master}_$sram_corner.lib
read_liberty $::env(PARTITION_LIB)

read_db $::env(DESIGN)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name lpm_top_$corner -cell_name lpm_top $::env(TIMING_MODEL)
