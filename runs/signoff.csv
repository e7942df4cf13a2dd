name,figure,value
lpm_domain,bench_issue_permille,875
lpm_domain,bench_latency_max_cycles,22
lpm_domain,bench_latency_spread_cycles,0
lpm_domain,cell_area_um2,580688
lpm_domain,core_area_um2,1.3424e+06
lpm_domain,die_area_um2,1.37937e+06
lpm_domain,excepted_endpoints,2434
lpm_domain,exceptions,7
lpm_domain,hold_slack_ns,0.025448
lpm_domain,max_delays_ns,13
lpm_domain,period_ns,6.667
lpm_domain,power_mw,19.2208
lpm_domain,setup_slack_ns,0.028563
lpm_domain,synth_cells,16191
lpm_domain,timed_endpoints,50351
lpm_domain,wire_length_um,2.05163e+06
