name,figure,value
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
