# clock
create_clock -name clk_core -period 6.667 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Both test pins are held at 0 in service: the synchronizer takes the reset, and the
# scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_en]

source constraints/lpm_domain_common.sdc
set core [at_mean_arrival clk_core]

# port interfaces, south edge
set_input_delay {*}$core -max 3.0 [get_ports {req*_valid req*_data*}]
set_input_delay {*}$core -min -$input_hold_offset [get_ports {req*_valid req*_data*}]
set_output_delay {*}$core -max 3.0 [get_ports {req*_ready rsp*_valid rsp*_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {req*_ready rsp*_valid rsp*_data*}]

# update bus, status, BIST control and scan data, north edge
set_input_delay {*}$core -max 3.4 [get_ports {upd_valid upd_flip upd_mem* upd_copy upd_addr* upd_data* sts_clear bist_start test_scan_in*}]
set_input_delay {*}$core -min -$input_hold_offset [get_ports {upd_valid upd_flip upd_mem* upd_copy upd_addr* upd_data* sts_clear bist_start test_scan_in*}]
set_output_delay {*}$core -max 3.4 [get_ports {upd_ready sts_active sts_drained sts_ready sts_err_* sts_cnt_* bist_done bist_fail test_scan_out*}]
set_output_delay {*}$core -min 0.0 [get_ports {upd_ready sts_active sts_drained sts_ready sts_err_* sts_cnt_* bist_done bist_fail test_scan_out*}]

# rst_n is asserted at any time and released through the partition's own synchronizer. Its
# release is timed into the synchronizer against clk like the other north-edge inputs, so
# that the timing views carry a recovery and removal check which the top times from its
# reset port.
set_input_delay {*}$core -max 3.4 [get_ports rst_n]
set_input_delay {*}$core -min -$input_hold_offset [get_ports rst_n]
