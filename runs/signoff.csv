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
lpm_top,bench_issue_permille,875
lpm_top,bench_latency_max_cycles,22
lpm_top,bench_latency_spread_cycles,0
lpm_top,bench_peak_from_ns,30546
lpm_top,bench_peak_to_ns,46556
lpm_top,cell_area_um2,551541
lpm_top,core_area_um2,6.41766e+06
lpm_top,die_area_um2,6.89501e+06
lpm_top,excepted_endpoints,3211
lpm_top,exceptions,19
lpm_top,hold_slack_ns,0.065384
lpm_top,max_delays_ns,62.667
lpm_top,period_ns,6.667
lpm_top,power_mw,121.085
lpm_top,setup_slack_ns,0.141832
lpm_top,synth_cells,24679
lpm_top,timed_endpoints,48430
lpm_top,wire_length_um,2.32524e+06
