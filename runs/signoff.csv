name,figure,value
lpm_domain,bench_issue_permille,875
lpm_domain,bench_latency_max_cycles,22
lpm_domain,bench_latency_spread_cycles,0
lpm_domain,bench_peak_from_ns,59902
lpm_domain,bench_peak_to_ns,63316
lpm_domain,bench_peak_write_slots_permille,1000
lpm_domain,cell_area_um2,603789
lpm_domain,core_area_um2,1.32065e+06
lpm_domain,die_area_um2,1.35783e+06
lpm_domain,excepted_endpoints,2424
lpm_domain,exceptions,5
lpm_domain,hold_slack_ns,0.062277
lpm_domain,max_delays_ns,10
lpm_domain,period_ns,6.667
lpm_domain,power_mw,60.0487
lpm_domain,setup_slack_ns,0.091413
lpm_domain,synth_cells,16213
lpm_domain,timed_endpoints,50350
lpm_domain,wire_length_um,2.02113e+06
lpm_domain-metal_eco,bench_issue_permille,875
lpm_domain-metal_eco,bench_latency_max_cycles,22
lpm_domain-metal_eco,bench_latency_spread_cycles,0
lpm_domain-metal_eco,bench_peak_from_ns,59902
lpm_domain-metal_eco,bench_peak_to_ns,63316
lpm_domain-metal_eco,bench_peak_write_slots_permille,1000
lpm_domain-metal_eco,cell_area_um2,608947
lpm_domain-metal_eco,core_area_um2,1.32065e+06
lpm_domain-metal_eco,die_area_um2,1.35783e+06
lpm_domain-metal_eco,excepted_endpoints,2424
lpm_domain-metal_eco,exceptions,5
lpm_domain-metal_eco,hold_slack_ns,0.085296
lpm_domain-metal_eco,max_delays_ns,10
lpm_domain-metal_eco,period_ns,6.667
lpm_domain-metal_eco,power_mw,60.3305
lpm_domain-metal_eco,setup_slack_ns,0.341961
lpm_domain-metal_eco,synth_cells,16191
lpm_domain-metal_eco,timed_endpoints,50350
lpm_domain-metal_eco,wire_length_um,2.06114e+06
lpm_top,bench_issue_permille,875
lpm_top,bench_latency_max_cycles,22
lpm_top,bench_latency_spread_cycles,0
lpm_top,bench_peak_from_ns,42809
lpm_top,bench_peak_to_ns,58818
lpm_top,bench_peak_write_slots_permille,976
lpm_top,bench_peak_write_slots_permille_domain0,976
lpm_top,bench_peak_write_slots_permille_domain1,976
lpm_top,bench_peak_write_slots_permille_domain2,976
lpm_top,bench_peak_write_slots_permille_domain3,980
lpm_top,cell_area_um2,572772
lpm_top,core_area_um2,6.33208e+06
lpm_top,die_area_um2,6.78618e+06
lpm_top,die_aspect_ratio,1.64088
lpm_top,excepted_endpoints,3394
lpm_top,exceptions,18
lpm_top,hold_slack_ns,0.133935
lpm_top,max_delays_ns,62.667
lpm_top,period_ns,6.667
lpm_top,power_mw,283.603
lpm_top,setup_slack_ns,0.323695
lpm_top,synth_cells,24349
lpm_top,timed_endpoints,48569
lpm_top,wire_length_um,2.33364e+06
