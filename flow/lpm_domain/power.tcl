add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails and full-height TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# no strap falls in the corridors beside the macros, which need every vertical track
set macro_east [expr {$macro_x + $macro_width}]
set strap_offset [expr {$macro_x - $core_x + $strap_pitch / 4.0}]
set strap_count [expr {int(floor(($macro_east - $core_x - $strap_offset) / ($strap_pitch / 2.0))) + 1}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -number_of_straps $strap_count -extend_to_boundary

# Metal5 straps over each SRAM cross its Metal4 supply pins
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
