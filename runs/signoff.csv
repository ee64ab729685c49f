name,figure,value
adaptation,bench_latency_beyond_deskew_cycles,14
adaptation,bench_samples_per_band_cycle,2
adaptation,cell_area_um2,5793.29
adaptation,core_area_um2,20803.9
adaptation,die_area_um2,21434
adaptation,excepted_endpoints,0
adaptation,exceptions,2
adaptation,hold_slack_ns,0.006289
adaptation,period_ns,1
adaptation,power_mw,77.0694
adaptation,setup_slack_ns,0.008604
adaptation,synth_cells,35327
adaptation,timed_endpoints,19198
adaptation,wire_length_um,306384
band_slice,bench_latency_beyond_deskew_cycles,14
band_slice,bench_samples_per_band_cycle,2
band_slice,cell_area_um2,3609.4
band_slice,core_area_um2,7567.17
band_slice,die_area_um2,7700.84
band_slice,excepted_endpoints,0
band_slice,exceptions,2
band_slice,hold_slack_ns,0.007589
band_slice,period_ns,1
band_slice,power_mw,19.1682
band_slice,setup_slack_ns,0.004115
band_slice,synth_cells,23078
band_slice,timed_endpoints,10372
band_slice,wire_length_um,131264
