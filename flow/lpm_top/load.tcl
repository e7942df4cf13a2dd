source flow/lpm_top/settings.tcl

set build $::env(BUILD_DIR)

proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

define_corners slow fast
read_liberty -corner slow $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner slow $kit_dir/sg13g2_sram/lib/${store_master}_slow_1p08V_125C.lib
read_liberty -corner fast $kit_dir/sg13g2_sram/lib/${store_master}_fast_1p32V_m55C.lib

# the partition by its abstract until it is routed
read_liberty -corner slow $::env(PARTITION_LIB_SLOW)
read_liberty -corner fast $::env(PARTITION_LIB_FAST)
