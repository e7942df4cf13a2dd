# In service every constraint of the service file holds, and the scan data ports are timed
# against the core clock.
source constraints/lpm_top_service.sdc

# Scan data ports meet only scan flops clocked by clk_core in service, so they take the
# core's port budget here and the scan clock's in the shift mode.
set_input_delay {*}$core -max 2.7 [get_ports test_scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports test_scan_in*]
set_output_delay {*}$core -max 2.7 [get_ports test_scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports test_scan_out*]
