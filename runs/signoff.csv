name,figure,value
jhd_slice,bench_cycles,139252
jhd_slice,bench_symbols_per_kcycle,966
jhd_slice,cell_area_um2,20540.9
jhd_slice,core_area_um2,66144.7
jhd_slice,die_area_um2,67379.4
jhd_slice,excepted_endpoints,0
jhd_slice,exceptions,2
jhd_slice,hold_slack_ns,0.007559
jhd_slice,period_ns,1.111
jhd_slice,power_mw,90.171
jhd_slice,setup_slack_ns,0.029959
jhd_slice,synth_cells,87571
jhd_slice,timed_endpoints,121244
jhd_slice,wire_length_um,1.23587e+06
jhd_slice-eco,bench_cycles,139252
jhd_slice-eco,bench_symbols_per_kcycle,966
jhd_slice-eco,cell_area_um2,20548
jhd_slice-eco,core_area_um2,66144.7
jhd_slice-eco,die_area_um2,67379.4
jhd_slice-eco,eco_cells_changed,92
jhd_slice-eco,excepted_endpoints,0
jhd_slice-eco,exceptions,2
jhd_slice-eco,hold_slack_ns,0.002574
jhd_slice-eco,period_ns,1.111
jhd_slice-eco,power_mw,90.1732
jhd_slice-eco,setup_slack_ns,0.029946
jhd_slice-eco,synth_cells,87571
jhd_slice-eco,timed_endpoints,121244
jhd_slice-eco,wire_length_um,1.23599e+06
