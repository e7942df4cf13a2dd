+define+FUNCTIONAL
tb/lpm_macro_pkg.sv
tb/lpm_sram_model.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/lpm_clock_gate.sv
rtl/lpm_count_ones.sv
rtl/lpm_error_log.sv
rtl/lpm_issue.sv
rtl/lpm_key_fifo.sv
rtl/lpm_mbist.sv
rtl/lpm_mbist_port.sv
rtl/lpm_meta_line.sv
rtl/lpm_prefix_match.sv
rtl/lpm_reset_sync.sv
rtl/lpm_respond.sv
rtl/lpm_result_stage.sv
rtl/lpm_root_stage.sv
rtl/lpm_secded_dec.sv
rtl/lpm_sram.sv
rtl/lpm_walk_stage.sv
rtl/lpm_domain.sv
tb/lpm_model_pkg.sv
tb/lpm_domain_tb.sv
