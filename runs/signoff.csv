name,figure,value
jhd_slice,bench_cycles,139252
jhd_slice,bench_symbols_per_kcycle,966
jhd_slice,cell_area_um2,20582.3
jhd_slice,core_area_um2,66144.7
jhd_slice,die_area_um2,67379.4
jhd_slice,excepted_endpoints,0
jhd_slice,exceptions,2
jhd_slice,hold_slack_ns,0.009302
jhd_slice,period_ns,1.111
jhd_slice,power_mw,90.2117
jhd_slice,setup_slack_ns,0.024404
jhd_slice,synth_cells,87571
jhd_slice,timed_endpoints,121244
jhd_slice,wire_length_um,1.23557e+06
jhd_slice-eco,bench_cycles,139252
jhd_slice-eco,bench_symbols_per_kcycle,966
jhd_slice-eco,cell_area_um2,20588.3
jhd_slice-eco,core_area_um2,66144.7
jhd_slice-eco,die_area_um2,67379.4
jhd_slice-eco,eco_cells_changed,86
jhd_slice-eco,excepted_endpoints,0
jhd_slice-eco,exceptions,2
jhd_slice-eco,hold_slack_ns,0.00312
jhd_slice-eco,period_ns,1.111
jhd_slice-eco,power_mw,90.2129
jhd_slice-eco,setup_slack_ns,0.024404
jhd_slice-eco,synth_cells,87571
jhd_slice-eco,timed_endpoints,121244
jhd_slice-eco,wire_length_um,1.23569e+06
