name,figure,value
jhd_slice,bench_cycles,138334
jhd_slice,bench_symbols_per_kcycle,972
jhd_slice,cell_area_um2,19064.9
jhd_slice,core_area_um2,66144.7
jhd_slice,die_area_um2,67379.4
jhd_slice,excepted_endpoints,0
jhd_slice,exceptions,2
jhd_slice,hold_slack_ns,0.010954
jhd_slice,period_ns,1.111
jhd_slice,power_mw,57.6914
jhd_slice,setup_slack_ns,0.032992
jhd_slice,synth_cells,87474
jhd_slice,timed_endpoints,122168
jhd_slice,wire_length_um,1.18478e+06
jhd_slice-eco,bench_cycles,138334
jhd_slice-eco,bench_symbols_per_kcycle,972
jhd_slice-eco,cell_area_um2,19067.4
jhd_slice-eco,core_area_um2,66144.7
jhd_slice-eco,die_area_um2,67379.4
jhd_slice-eco,eco_cells_changed,39
jhd_slice-eco,excepted_endpoints,0
jhd_slice-eco,exceptions,2
jhd_slice-eco,hold_slack_ns,0.007345
jhd_slice-eco,period_ns,1.111
jhd_slice-eco,power_mw,57.6921
jhd_slice-eco,setup_slack_ns,0.032992
jhd_slice-eco,synth_cells,87474
jhd_slice-eco,timed_endpoints,122168
jhd_slice-eco,wire_length_um,1.18481e+06
jhd_slice_1g,bench_cycles,14444
jhd_slice_1g,bench_symbols_per_kcycle,972
jhd_slice_1g,cell_area_um2,20100.9
jhd_slice_1g,core_area_um2,66144.7
jhd_slice_1g,die_area_um2,67379.4
jhd_slice_1g,excepted_endpoints,0
jhd_slice_1g,exceptions,2
jhd_slice_1g,hold_slack_ns,0.009506
jhd_slice_1g,period_ns,1
jhd_slice_1g,power_mw,64.4715
jhd_slice_1g,setup_slack_ns,0.035899
jhd_slice_1g,synth_cells,89338
jhd_slice_1g,timed_endpoints,122168
jhd_slice_1g,wire_length_um,1.17787e+06
