# clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# In scan test the clock muxes pass scan_clk to the core and APB trees and the reset
# synchronizers are bypassed. test_scan_en is left free, so that shift and capture
# paths, those between the core and APB trees included, are timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/lpm_top_common.sdc
set scan [at_mean_arrival scan_clk]

# every port at half the scan period
set_input_delay {*}$scan -max 20.0 [get_ports {req*_valid req*_data* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* test_scan_en test_scan_in* test_mbist_start}]
set_input_delay {*}$scan -min 0.0 [get_ports {req*_valid req*_data* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* test_scan_en test_scan_in* test_mbist_start}]
set_output_delay {*}$scan -max 20.0 [get_ports {req*_ready rsp*_valid rsp*_data* apb_prdata* apb_pready apb_pslverr test_scan_out* test_mbist_done test_mbist_fail}]
set_output_delay {*}$scan -min 0.0 [get_ports {req*_ready rsp*_valid rsp*_data* apb_prdata* apb_pready apb_pslverr test_scan_out* test_mbist_done test_mbist_fail}]

# With the synchronizers bypassed, both resets clear their flops directly. The tester holds
# them through shift, so their paths are bounded and have no hold check.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}]
set_max_delay -ignore_clock_latency 10.0 -to [get_pins u_domain*/rst_n]
