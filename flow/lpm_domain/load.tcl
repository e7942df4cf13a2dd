source flow/lpm_domain/settings.tcl

set build $::env(BUILD_DIR)

define_corners slow fast
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty -corner slow $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  read_liberty -corner slow $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
