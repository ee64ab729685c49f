name,figure,value
adaptation,bench_latency_beyond_deskew_cycles,14
adaptation,bench_samples_per_band_cycle,2
adaptation,cell_area_um2,5721.57
adaptation,core_area_um2,19718
adaptation,die_area_um2,20330.4
adaptation,excepted_endpoints,0
adaptation,exceptions,1
adaptation,hold_slack_ns,0.003735
adaptation,period_ns,1
adaptation,power_mw,76.8338
adaptation,setup_slack_ns,0.009387
adaptation,synth_cells,35134
adaptation,timed_endpoints,23912
adaptation,wire_length_um,293853
band_slice,bench_latency_beyond_deskew_cycles,14
band_slice,bench_samples_per_band_cycle,2
band_slice,cell_area_um2,3594.9
band_slice,core_area_um2,6744.12
band_slice,die_area_um2,6870.68
band_slice,excepted_endpoints,0
band_slice,exceptions,1
band_slice,hold_slack_ns,0.007602
band_slice,period_ns,1
band_slice,power_mw,19.2287
band_slice,setup_slack_ns,0.001435
band_slice,synth_cells,23078
band_slice,timed_endpoints,12867
band_slice,wire_length_um,140437
lockhart_nlc,bench_latency_beyond_deskew_cycles,14
lockhart_nlc,bench_samples_per_band_cycle,2
lockhart_nlc,cell_area_um2,915.741
lockhart_nlc,core_area_um2,73774.8
lockhart_nlc,die_area_um2,74952.9
lockhart_nlc,excepted_endpoints,4
lockhart_nlc,exceptions,3
lockhart_nlc,hold_slack_ns,0.008971
lockhart_nlc,max_delays_ns,0.5
lockhart_nlc,period_ns,1
lockhart_nlc,power_mw,159.114
lockhart_nlc,setup_slack_ns,0.055525
lockhart_nlc,synth_cells,3579
lockhart_nlc,timed_endpoints,7247
lockhart_nlc,wire_length_um,104831
