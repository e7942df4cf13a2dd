# clocks
create_clock -name clk_core -period 6.667 [get_ports clk_core]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Both test pins are held at 0 in service: the clock muxes pass clk_core and pclk, the
# synchronizers take the resets, and scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_en]

source constraints/lpm_top_common.sdc
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival pclk]
set test [at_mean_arrival scan_clk]

# neighbor port interfaces
set_input_delay {*}$core -max 2.7 [get_ports {req*_valid req*_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {req*_valid req*_data*}]
set_output_delay {*}$core -max 2.7 [get_ports {req*_ready rsp*_valid rsp*_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {req*_ready rsp*_valid rsp*_data*}]

# APB
set_input_delay {*}$apb -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 9.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# test controller
set_input_delay {*}$test -max 20.0 [get_ports test_mbist_start]
set_input_delay {*}$test -min 0.0 [get_ports test_mbist_start]
set_output_delay {*}$test -max 20.0 [get_ports {test_mbist_done test_mbist_fail}]
set_output_delay {*}$test -min 0.0 [get_ports {test_mbist_done test_mbist_fail}]

# Both resets are asserted at any time and released through synchronizers, the core reset
# in each partition too, so their paths are bounded and have no hold check.
set_max_delay -ignore_clock_latency 6.0 -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# The partitions' views check rst_n for recovery against clk, which needs a clocked start. The
# core reset is clocked at the clock's source, with no latency, so the bound above stays its
# whole requirement.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]

# The APB crossing is a request and acknowledge handshake through two-flop synchronizers, with
# command and response words held still while they are read. The command, which the core reads
# two or more of its cycles after the request rises, is bounded by a core period, the response
# by 6 ns.
set_max_delay -ignore_clock_latency 6.667 -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# The test controller's BIST start and the BIST result cross between scan_clk and clk_core
# through two-flop synchronizers, each way bounded by a core period.
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]

# scan data ports
# The test controller drives and reads every test pin at half the scan period in every mode.
# test_scan_en stays at 0 in service and memory BIST, so the ports meet the scan flops only at
# inputs that are not selected, and the bound between the scan and core clocks gives way to one
# of the scan period.
set_input_delay {*}$test -max 20.0 [get_ports test_scan_in*]
set_input_delay {*}$test -min 0.0 [get_ports test_scan_in*]
set_output_delay {*}$test -max 20.0 [get_ports test_scan_out*]
set_output_delay {*}$test -min 0.0 [get_ports test_scan_out*]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports test_scan_in*]
set_max_delay -ignore_clock_latency 40.0 -to [get_ports test_scan_out*]
