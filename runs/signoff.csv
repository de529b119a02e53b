name,figure,value
dwe_part,cell_area_um2,299269
dwe_part,core_area_um2,1.22266e+06
dwe_part,die_area_um2,1.24184e+06
dwe_part,excepted_endpoints,0
dwe_part,exceptions,2
dwe_part,hold_slack_ns,0.103629
dwe_part,period_ns,8.51
dwe_part,power_mw,39.9488
dwe_part,setup_slack_ns,0.344435
dwe_part,synth_cells,16084
dwe_part,timed_endpoints,9176
dwe_part,wire_length_um,962072
dwe_top,bench_banded_samples_per_kcycle,1501
dwe_top,bench_cycles,21177
dwe_top,bench_mixed_samples_per_kcycle,1667
dwe_top,bench_narrow_samples_per_kcycle,1938
dwe_top,bench_peak_samples_per_kcycle,1937
dwe_top,bench_samples_per_kcycle,1946
dwe_top,cell_area_um2,334017
dwe_top,core_area_um2,6.41551e+06
dwe_top,die_area_um2,6.4157e+06
dwe_top,excepted_endpoints,30
dwe_top,exceptions,6
dwe_top,hold_slack_ns,0.127489
dwe_top,max_delays_ns,4
dwe_top,period_ns,8.51
dwe_top,power_mw,186.732
dwe_top,setup_slack_ns,0
dwe_top,synth_cells,13772
dwe_top,timed_endpoints,18835
dwe_top,wire_length_um,1.23087e+06
dwe_top_eco,bench_banded_samples_per_kcycle,1501
dwe_top_eco,bench_cycles,21177
dwe_top_eco,bench_narrow_samples_per_kcycle,1930
dwe_top_eco,bench_peak_samples_per_kcycle,1937
dwe_top_eco,bench_samples_per_kcycle,1946
dwe_top_eco,cell_area_um2,328962
dwe_top_eco,core_area_um2,6.41551e+06
dwe_top_eco,die_area_um2,6.4157e+06
dwe_top_eco,excepted_endpoints,30
dwe_top_eco,exceptions,6
dwe_top_eco,hold_slack_ns,0.071512
dwe_top_eco,max_delays_ns,4
dwe_top_eco,period_ns,8.51
dwe_top_eco,power_mw,183.5
dwe_top_eco,setup_slack_ns,0
dwe_top_eco,synth_cells,13198
dwe_top_eco,timed_endpoints,18334
dwe_top_eco,wire_length_um,1.21057e+06
