name,figure,value
jhd_slice,bench_cycles,139252
jhd_slice,bench_symbols_per_kcycle,966
jhd_slice,cell_area_um2,19062.5
jhd_slice,core_area_um2,66144.7
jhd_slice,die_area_um2,67379.4
jhd_slice,excepted_endpoints,0
jhd_slice,exceptions,2
jhd_slice,hold_slack_ns,0.008043
jhd_slice,period_ns,1.111
jhd_slice,power_mw,57.1068
jhd_slice,setup_slack_ns,0.005813
jhd_slice,synth_cells,87479
jhd_slice,timed_endpoints,121276
jhd_slice,wire_length_um,1.1544e+06
jhd_slice-eco,bench_cycles,139252
jhd_slice-eco,bench_symbols_per_kcycle,966
jhd_slice-eco,cell_area_um2,19065.9
jhd_slice-eco,core_area_um2,66144.7
jhd_slice-eco,die_area_um2,67379.4
jhd_slice-eco,eco_cells_changed,48
jhd_slice-eco,excepted_endpoints,0
jhd_slice-eco,exceptions,2
jhd_slice-eco,hold_slack_ns,0.007576
jhd_slice-eco,period_ns,1.111
jhd_slice-eco,power_mw,57.1087
jhd_slice-eco,setup_slack_ns,0.009647
jhd_slice-eco,synth_cells,87479
jhd_slice-eco,timed_endpoints,121276
jhd_slice-eco,wire_length_um,1.15446e+06
