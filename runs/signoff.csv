name,figure,value
bureya_dpd,bench_cycles_per_symbol,8
bureya_dpd,bench_latency_cycles,26
bureya_dpd,cell_area_um2,928709
bureya_dpd,core_area_um2,4.36002e+06
bureya_dpd,die_area_um2,4.40858e+06
bureya_dpd,excepted_endpoints,528
bureya_dpd,exceptions,17
bureya_dpd,hold_slack_ns,0.14909
bureya_dpd,max_delays_ns,9
bureya_dpd,period_ns,9.0909
bureya_dpd,power_mw,106.663
bureya_dpd,setup_slack_ns,0.57959
bureya_dpd,synth_cells,74219
bureya_dpd,timed_endpoints,55794
bureya_dpd,wire_length_um,4.04452e+06
bureya_dpd_eco,bench_cycles_per_symbol,8
bureya_dpd_eco,bench_latency_cycles,26
bureya_dpd_eco,cell_area_um2,929215
bureya_dpd_eco,core_area_um2,4.36002e+06
bureya_dpd_eco,die_area_um2,4.40858e+06
bureya_dpd_eco,excepted_endpoints,528
bureya_dpd_eco,exceptions,17
bureya_dpd_eco,hold_slack_ns,0.151633
bureya_dpd_eco,max_delays_ns,9
bureya_dpd_eco,period_ns,9.0909
bureya_dpd_eco,power_mw,107.583
bureya_dpd_eco,setup_slack_ns,0.445874
bureya_dpd_eco,synth_cells,74219
bureya_dpd_eco,timed_endpoints,55794
bureya_dpd_eco,wire_length_um,4.04644e+06
