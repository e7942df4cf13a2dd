+define+FUNCTIONAL
tb/lpm_macro_pkg.sv
tb/lpm_sram_model.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/lpm_apb_block.sv
rtl/lpm_bist_sequencer.sv
rtl/lpm_clock_gate.sv
rtl/lpm_clock_mux.sv
rtl/lpm_core_regs.sv
rtl/lpm_count_ones.sv
rtl/lpm_cross_core.sv
rtl/lpm_cross_pclk.sv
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
rtl/lpm_secded_enc.sv
rtl/lpm_sram.sv
rtl/lpm_store_bist.sv
rtl/lpm_sync.sv
rtl/lpm_test_interface.sv
rtl/lpm_update_channel.sv
rtl/lpm_update_engine.sv
rtl/lpm_update_sender.sv
rtl/lpm_walk_stage.sv
rtl/lpm_domain.sv
rtl/lpm_top.sv
tb/lpm_model_pkg.sv
tb/lpm_top_tb.sv
