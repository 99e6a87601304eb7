name,figure,value
bureya_dpd,bench_cycles_per_symbol,8
bureya_dpd,bench_latency_cycles,26
bureya_dpd,cell_area_um2,928644
bureya_dpd,core_area_um2,4.36002e+06
bureya_dpd,die_area_um2,4.40858e+06
bureya_dpd,excepted_endpoints,528
bureya_dpd,exceptions,17
bureya_dpd,hold_slack_ns,0.056036
bureya_dpd,max_delays_ns,9
bureya_dpd,period_ns,9.0909
bureya_dpd,power_mw,107.949
bureya_dpd,setup_slack_ns,0.65182
bureya_dpd,synth_cells,73762
bureya_dpd,timed_endpoints,55518
bureya_dpd,wire_length_um,3.93705e+06
bureya_dpd_eco,bench_cycles_per_symbol,8
bureya_dpd_eco,bench_latency_cycles,26
bureya_dpd_eco,cell_area_um2,928840
bureya_dpd_eco,core_area_um2,4.36002e+06
bureya_dpd_eco,die_area_um2,4.40858e+06
bureya_dpd_eco,excepted_endpoints,528
bureya_dpd_eco,exceptions,17
bureya_dpd_eco,hold_slack_ns,0.060272
bureya_dpd_eco,max_delays_ns,9
bureya_dpd_eco,period_ns,9.0909
bureya_dpd_eco,power_mw,108.877
bureya_dpd_eco,setup_slack_ns,0.533792
bureya_dpd_eco,synth_cells,73762
bureya_dpd_eco,timed_endpoints,55518
bureya_dpd_eco,wire_length_um,3.93772e+06
