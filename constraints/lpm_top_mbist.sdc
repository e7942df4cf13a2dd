# Memory BIST runs at clk_core, started from APB or from the test controller on scan_clk, with
# the test pins as in service, so the mode takes the service constraints whole.
source constraints/lpm_top_service.sdc

# scan data ports
# The test controller drives and reads every test pin in its test modes at half the scan period.
# test_scan_en stays at 0, so the ports meet the scan flops only at inputs that are not
# selected, and the bound between the scan and core clocks gives way to one of the scan period.
set_input_delay {*}$test -max 20.0 [get_ports test_scan_in*]
set_input_delay {*}$test -min 0.0 [get_ports test_scan_in*]
set_output_delay {*}$test -max 20.0 [get_ports test_scan_out*]
set_output_delay {*}$test -min 0.0 [get_ports test_scan_out*]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports test_scan_in*]
set_max_delay -ignore_clock_latency 40.0 -to [get_ports test_scan_out*]
