# words: top, output folder, threads, then RTL files and NAME=VALUE parameters of the top
lassign $argv top out threads
set files {}
set parameters {}
foreach word [lrange $argv 3 end] {
  if {[string match *=* $word]} {
    lappend parameters -parameter $word
  } else {
    lappend files $word
  }
}
file mkdir $out/reports
set_thread_count $threads

# slow corner, cells first since the first library sets the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# the technology LEF gives the process's wires, in place of the library's wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# Only plain reset flops are left to the mapper, because each has a scan twin that the layout swaps in.
# Latches, delay cells and the clock gate without a test enable have no place in this RTL.
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_dlygate* sg13g2_sighold sg13g2_ebufn* sg13g2_einvn*}

# Registers keep their names and stored values, constant and equal ones too, so that the
# register-by-register checks against the RTL pair every flop of the text.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the hardened partition is a box at the top
set boxes {}
if {$top eq "lpm_top"} {
  set boxes {-blackbox lpm_domain}
}
read_rtl -top $top {*}$parameters {*}$boxes $files

# functional constraints, which use the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v

# reports
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_estimate > $out/reports/synth_estimate.txt

# Sign-off counts logic cells without buffers and ties, and the utilization counts standard cells
# without the macros, so both are summed here from the cell list.
set cells 0
set area 0.0
set logic_cells 0
set logic_area 0.0
set flops 0
set file [open $out/reports/synth_cells.txt]
foreach line [split [read $file] \n] {
  if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+(sg13g2_\S+)\s*$} $line -> count cell_area cell]} {
    continue
  }
  incr cells $count
  set area [expr {$area + $cell_area}]
  if {[regexp {^sg13g2_df} $cell]} {
    incr flops $count
  }
  if {![regexp {^sg13g2_(buf_|tie)} $cell]} {
    incr logic_cells $count
    set logic_area [expr {$logic_area + $cell_area}]
  }
}
close $file

set file [open $out/reports/synth_summary.txt w]
puts $file "top $top"
puts $file "parameters [string map {"-parameter " ""} $parameters]"
puts $file "cells $cells"
puts $file "logic_cells $logic_cells"
puts $file "flops $flops"
puts $file [format "cell_area_um2 %.0f" $area]
puts $file [format "logic_area_um2 %.0f" $logic_area]
close $file
