name,figure,value
ddc_slice,bench_latency_cycles,12
ddc_slice,bench_pixels_per_cycle,8
ddc_slice,cell_area_um2,11736.1
ddc_slice,core_area_um2,40974.2
ddc_slice,die_area_um2,43374.2
ddc_slice,excepted_endpoints,0
ddc_slice,exceptions,2
ddc_slice,hold_slack_ns,0.013458
ddc_slice,logic_power_mw,67.7759
ddc_slice,period_ns,0.6667
ddc_slice,power_mw,135.47
ddc_slice,setup_slack_ns,0.018759
ddc_slice,synth_cells,57527
ddc_slice,timed_endpoints,55214
ddc_slice,wire_length_um,896926
ddc_slice_eco,bench_latency_cycles,12
ddc_slice_eco,bench_pixels_per_cycle,8
ddc_slice_eco,cell_area_um2,11736.1
ddc_slice_eco,core_area_um2,40974.2
ddc_slice_eco,die_area_um2,43374.2
ddc_slice_eco,excepted_endpoints,0
ddc_slice_eco,exceptions,2
ddc_slice_eco,hold_slack_ns,0.013465
ddc_slice_eco,logic_power_mw,67.7787
ddc_slice_eco,period_ns,0.6667
ddc_slice_eco,power_mw,135.473
ddc_slice_eco,setup_slack_ns,0.017195
ddc_slice_eco,synth_cells,57481
ddc_slice_eco,timed_endpoints,55214
ddc_slice_eco,wire_length_um,897537
