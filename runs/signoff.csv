name,figure,value
spurwing_dpd,bench_latency_cycles,16
spurwing_dpd,bench_output_samples_per_cycle,1
spurwing_dpd,bench_rls_update_cycles,76
spurwing_dpd,cell_area_um2,9689.3
spurwing_dpd,core_area_um2,20697.9
spurwing_dpd,die_area_um2,21341.4
spurwing_dpd,excepted_endpoints,200
spurwing_dpd,exceptions,17
spurwing_dpd,hold_slack_ns,0.001891
spurwing_dpd,latency_spread_cycles,0
spurwing_dpd,max_delays_ns,2.823
spurwing_dpd,period_ns,0.941
spurwing_dpd,power_mw,82.2642
spurwing_dpd,setup_slack_ns,0.031325
spurwing_dpd,synth_cells,61281
spurwing_dpd,timed_endpoints,36394
spurwing_dpd,wire_length_um,378526
