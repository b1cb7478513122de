name,figure,value
jhd_slice,bench_cycles,139252
jhd_slice,bench_symbols_per_kcycle,966
jhd_slice,cell_area_um2,19973.7
jhd_slice,core_area_um2,66144.7
jhd_slice,die_area_um2,67379.4
jhd_slice,excepted_endpoints,0
jhd_slice,exceptions,2
jhd_slice,hold_slack_ns,0.005387
jhd_slice,period_ns,1.111
jhd_slice,power_mw,89.3532
jhd_slice,setup_slack_ns,0.008296
jhd_slice,synth_cells,87571
jhd_slice,timed_endpoints,121244
jhd_slice,wire_length_um,1.24346e+06
