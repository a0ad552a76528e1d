name,figure,value
spurwing_dpd,bench_latency_cycles,16
spurwing_dpd,bench_output_samples_per_cycle,1
spurwing_dpd,bench_rls_update_cycles,76
spurwing_dpd,cell_area_um2,9699.69
spurwing_dpd,core_area_um2,20697.9
spurwing_dpd,die_area_um2,21341.4
spurwing_dpd,excepted_endpoints,200
spurwing_dpd,exceptions,17
spurwing_dpd,hold_slack_ns,0.006833
spurwing_dpd,latency_spread_cycles,0
spurwing_dpd,max_delays_ns,2.823
spurwing_dpd,period_ns,0.941
spurwing_dpd,power_mw,58.1783
spurwing_dpd,setup_slack_ns,0.035184
spurwing_dpd,synth_cells,60152
spurwing_dpd,timed_endpoints,36440
spurwing_dpd,wire_length_um,378257
spurwing_dpd_1g2,bench_latency_cycles,16
spurwing_dpd_1g2,bench_output_samples_per_cycle,1
spurwing_dpd_1g2,bench_rls_update_cycles,76
spurwing_dpd_1g2,cell_area_um2,10876.7
spurwing_dpd_1g2,core_area_um2,22376.7
spurwing_dpd_1g2,die_area_um2,23045.5
spurwing_dpd_1g2,excepted_endpoints,200
spurwing_dpd_1g2,exceptions,17
spurwing_dpd_1g2,hold_slack_ns,0.00837
spurwing_dpd_1g2,latency_spread_cycles,0
spurwing_dpd_1g2,max_delays_ns,2.499
spurwing_dpd_1g2,period_ns,0.833
spurwing_dpd_1g2,power_mw,68.382
spurwing_dpd_1g2,setup_slack_ns,0.030485
spurwing_dpd_1g2,synth_cells,65337
spurwing_dpd_1g2,timed_endpoints,40152
spurwing_dpd_1g2,wire_length_um,395354
spurwing_dpd_eco1,bench_latency_cycles,16
spurwing_dpd_eco1,bench_output_samples_per_cycle,1
spurwing_dpd_eco1,bench_rls_update_cycles,76
spurwing_dpd_eco1,cell_area_um2,9831.35
spurwing_dpd_eco1,core_area_um2,20697.9
spurwing_dpd_eco1,die_area_um2,21341.4
spurwing_dpd_eco1,excepted_endpoints,200
spurwing_dpd_eco1,exceptions,17
spurwing_dpd_eco1,hold_slack_ns,0.006147
spurwing_dpd_eco1,latency_spread_cycles,0
spurwing_dpd_eco1,max_delays_ns,2.823
spurwing_dpd_eco1,period_ns,0.941
spurwing_dpd_eco1,power_mw,58.4863
spurwing_dpd_eco1,setup_slack_ns,0.033824
spurwing_dpd_eco1,synth_cells,61744
spurwing_dpd_eco1,timed_endpoints,36444
spurwing_dpd_eco1,wire_length_um,383171
spurwing_dpd_m3,bench_latency_cycles,16
spurwing_dpd_m3,bench_output_samples_per_cycle,1
spurwing_dpd_m3,bench_rls_update_cycles,120
spurwing_dpd_m3,cell_area_um2,10795.1
spurwing_dpd_m3,core_area_um2,22684.3
spurwing_dpd_m3,die_area_um2,23357.6
spurwing_dpd_m3,excepted_endpoints,200
spurwing_dpd_m3,exceptions,17
spurwing_dpd_m3,hold_slack_ns,0.006207
spurwing_dpd_m3,latency_spread_cycles,0
spurwing_dpd_m3,max_delays_ns,2.823
spurwing_dpd_m3,period_ns,0.941
spurwing_dpd_m3,power_mw,68.6773
spurwing_dpd_m3,setup_slack_ns,0.033406
spurwing_dpd_m3,synth_cells,65999
spurwing_dpd_m3,timed_endpoints,40736
spurwing_dpd_m3,wire_length_um,430281
