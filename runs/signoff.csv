name,figure,value
jhd_slice,bench_cycles,139252
jhd_slice,bench_symbols_per_kcycle,966
jhd_slice,cell_area_um2,18809.3
jhd_slice,core_area_um2,66144.7
jhd_slice,die_area_um2,67379.4
jhd_slice,excepted_endpoints,0
jhd_slice,exceptions,2
jhd_slice,hold_slack_ns,0.01033
jhd_slice,period_ns,1.111
jhd_slice,power_mw,57.0905
jhd_slice,setup_slack_ns,0.02843
jhd_slice,synth_cells,87479
jhd_slice,timed_endpoints,121276
jhd_slice,wire_length_um,1.14814e+06
jhd_slice-eco,bench_cycles,139252
jhd_slice-eco,bench_symbols_per_kcycle,966
jhd_slice-eco,cell_area_um2,18812.7
jhd_slice-eco,core_area_um2,66144.7
jhd_slice-eco,die_area_um2,67379.4
jhd_slice-eco,eco_cells_changed,53
jhd_slice-eco,excepted_endpoints,0
jhd_slice-eco,exceptions,2
jhd_slice-eco,hold_slack_ns,0.007563
jhd_slice-eco,period_ns,1.111
jhd_slice-eco,power_mw,57.0912
jhd_slice-eco,setup_slack_ns,0.02843
jhd_slice-eco,synth_cells,87479
jhd_slice-eco,timed_endpoints,121276
jhd_slice-eco,wire_length_um,1.14818e+06
jhd_slice_1g,bench_cycles,14444
jhd_slice_1g,bench_symbols_per_kcycle,966
jhd_slice_1g,cell_area_um2,19876.5
jhd_slice_1g,core_area_um2,66144.7
jhd_slice_1g,die_area_um2,67379.4
jhd_slice_1g,excepted_endpoints,0
jhd_slice_1g,exceptions,2
jhd_slice_1g,hold_slack_ns,0.008066
jhd_slice_1g,period_ns,1
jhd_slice_1g,power_mw,64.7442
jhd_slice_1g,setup_slack_ns,0.033111
jhd_slice_1g,synth_cells,87839
jhd_slice_1g,timed_endpoints,121276
jhd_slice_1g,wire_length_um,1.17185e+06
