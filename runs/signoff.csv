name,figure,value
jhd_slice,bench_cycles,139252
jhd_slice,bench_symbols_per_kcycle,966
jhd_slice,cell_area_um2,18777.1
jhd_slice,core_area_um2,66144.7
jhd_slice,die_area_um2,67379.4
jhd_slice,excepted_endpoints,0
jhd_slice,exceptions,2
jhd_slice,hold_slack_ns,0.01117
jhd_slice,period_ns,1.111
jhd_slice,power_mw,56.9925
jhd_slice,setup_slack_ns,0.070761
jhd_slice,synth_cells,87314
jhd_slice,timed_endpoints,120988
jhd_slice,wire_length_um,1.15575e+06
jhd_slice-eco,bench_cycles,139252
jhd_slice-eco,bench_symbols_per_kcycle,966
jhd_slice-eco,cell_area_um2,18777.8
jhd_slice-eco,core_area_um2,66144.7
jhd_slice-eco,die_area_um2,67379.4
jhd_slice-eco,eco_cells_changed,12
jhd_slice-eco,excepted_endpoints,0
jhd_slice-eco,exceptions,2
jhd_slice-eco,hold_slack_ns,0.007089
jhd_slice-eco,period_ns,1.111
jhd_slice-eco,power_mw,56.9927
jhd_slice-eco,setup_slack_ns,0.070761
jhd_slice-eco,synth_cells,87314
jhd_slice-eco,timed_endpoints,120988
jhd_slice-eco,wire_length_um,1.15576e+06
jhd_slice_1g,bench_cycles,14444
jhd_slice_1g,bench_symbols_per_kcycle,966
jhd_slice_1g,cell_area_um2,19844.2
jhd_slice_1g,core_area_um2,66144.7
jhd_slice_1g,die_area_um2,67379.4
jhd_slice_1g,excepted_endpoints,0
jhd_slice_1g,exceptions,2
jhd_slice_1g,hold_slack_ns,0.009742
jhd_slice_1g,period_ns,1
jhd_slice_1g,power_mw,63.5168
jhd_slice_1g,setup_slack_ns,0.029474
jhd_slice_1g,synth_cells,88239
jhd_slice_1g,timed_endpoints,120988
jhd_slice_1g,wire_length_um,1.16997e+06
