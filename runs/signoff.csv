name,figure,value
halfmoon_dpd,bench_cycles_per_sample,6
halfmoon_dpd,bench_latency_cycles,39
halfmoon_dpd,cell_area_um2,13633.6
halfmoon_dpd,core_area_um2,30407.9
halfmoon_dpd,die_area_um2,31181.8
halfmoon_dpd,excepted_endpoints,0
halfmoon_dpd,exceptions,2
halfmoon_dpd,hold_slack_ns,0.003028
halfmoon_dpd,period_ns,0.904
halfmoon_dpd,power_mw,75.8426
halfmoon_dpd,setup_slack_ns,0.005643
halfmoon_dpd,synth_cells,107488
halfmoon_dpd,timed_endpoints,26594
halfmoon_dpd,wire_length_um,496890
halfmoon_dpd_eco1,bench_cycles_per_sample,6
halfmoon_dpd_eco1,bench_latency_cycles,39
halfmoon_dpd_eco1,cell_area_um2,13665.3
halfmoon_dpd_eco1,core_area_um2,30407.9
halfmoon_dpd_eco1,die_area_um2,31181.8
halfmoon_dpd_eco1,excepted_endpoints,0
halfmoon_dpd_eco1,exceptions,2
halfmoon_dpd_eco1,hold_slack_ns,0.006052
halfmoon_dpd_eco1,period_ns,0.904
halfmoon_dpd_eco1,power_mw,75.8448
halfmoon_dpd_eco1,setup_slack_ns,0.005565
halfmoon_dpd_eco1,synth_cells,107488
halfmoon_dpd_eco1,timed_endpoints,26594
halfmoon_dpd_eco1,wire_length_um,497899
halfmoon_dpd_r12,bench_cycles_per_sample,6
halfmoon_dpd_r12,bench_latency_cycles,39
halfmoon_dpd_r12,cell_area_um2,13019.1
halfmoon_dpd_r12,core_area_um2,30407.9
halfmoon_dpd_r12,die_area_um2,31181.8
halfmoon_dpd_r12,excepted_endpoints,0
halfmoon_dpd_r12,exceptions,1
halfmoon_dpd_r12,hold_slack_ns,0.004523
halfmoon_dpd_r12,period_ns,0.904
halfmoon_dpd_r12,power_mw,53.6175
halfmoon_dpd_r12,setup_slack_ns,0.00607
halfmoon_dpd_r12,synth_cells,104730
halfmoon_dpd_r12,timed_endpoints,32975
halfmoon_dpd_r12,wire_length_um,484851
