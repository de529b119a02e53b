name,figure,value
dwe_part,bench_banded_samples_per_kcycle,1501
dwe_part,bench_cycles,21177
dwe_part,bench_peak_samples_per_kcycle,1937
dwe_part,bench_samples_per_kcycle,1946
dwe_part,cell_area_um2,292327
dwe_part,core_area_um2,1.22266e+06
dwe_part,die_area_um2,1.24184e+06
dwe_part,excepted_endpoints,0
dwe_part,exceptions,3
dwe_part,hold_slack_ns,0.00884
dwe_part,period_ns,8.51
dwe_part,power_mw,43.0007
dwe_part,setup_slack_ns,0.242985
dwe_part,synth_cells,16093
dwe_part,timed_endpoints,7532
dwe_part,wire_length_um,969227
