# clock
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# In scan test the reset synchronizer is bypassed. test_scan_en is left free, so that
# both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/lpm_domain_common.sdc
set scan [at_mean_arrival scan_clk]

# every port, from the top's test pins or from top flops on scan_clk
set_input_delay {*}$scan -max 24.0 [get_ports {req*_valid req*_data* upd_valid upd_flip upd_mem* upd_copy upd_addr* upd_data* sts_clear bist_start test_scan_in*}]
set_input_delay {*}$scan -min -$input_hold_offset [get_ports {req*_valid req*_data* upd_valid upd_flip upd_mem* upd_copy upd_addr* upd_data* sts_clear bist_start test_scan_en test_scan_in*}]

# The scan enable reaches the partitions through the top's scan enable tree, where a buffer
# beside each partition pin hangs from a spine of repeaters along the north band. The budget
# is the top's 20-ns port budget, plus the tree's 1.7 ns to the farthest pin (domain 3, slow
# corner, placement estimate), plus 2.3 ns for the routed wires. The routed top reaches that
# pin 1.81 ns after the reference, 2.19 ns inside the budget (run lpm_top-07).
set_input_delay {*}$scan -max 24.0 [get_ports test_scan_en]
set_output_delay {*}$scan -max 24.0 [get_ports {req*_ready rsp*_valid rsp*_data* upd_ready sts_active sts_drained sts_ready sts_err_* sts_cnt_* bist_done bist_fail test_scan_out*}]
set_output_delay {*}$scan -min 0.0 [get_ports {req*_ready rsp*_valid rsp*_data* upd_ready sts_active sts_drained sts_ready sts_err_* sts_cnt_* bist_done bist_fail test_scan_out*}]

# With the synchronizer bypassed, rst_n clears every flop directly. The tester holds it
# through shift, so its path is bounded and has no hold check.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
