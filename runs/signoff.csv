name,figure,value
adaptation,bench_latency_beyond_deskew_cycles,14
adaptation,bench_samples_per_band_cycle,2
adaptation,cell_area_um2,5795.62
adaptation,core_area_um2,19718
adaptation,die_area_um2,20330.4
adaptation,excepted_endpoints,4
adaptation,exceptions,2
adaptation,hold_slack_ns,0.008377
adaptation,period_ns,0.909
adaptation,power_mw,63.6849
adaptation,setup_slack_ns,0.025261
adaptation,synth_cells,35499
adaptation,timed_endpoints,23935
adaptation,wire_length_um,304233
band_slice,bench_latency_beyond_deskew_cycles,14
band_slice,bench_samples_per_band_cycle,2
band_slice,cell_area_um2,3652.1
band_slice,core_area_um2,6629.82
band_slice,die_area_um2,6755.21
band_slice,excepted_endpoints,4
band_slice,exceptions,2
band_slice,hold_slack_ns,0.005755
band_slice,period_ns,0.909
band_slice,power_mw,19.8318
band_slice,setup_slack_ns,0.016074
band_slice,synth_cells,23646
band_slice,timed_endpoints,12890
band_slice,wire_length_um,132653
lockhart_nlc,bench_latency_beyond_deskew_cycles,14
lockhart_nlc,bench_samples_per_band_cycle,2
lockhart_nlc,cell_area_um2,1176.64
lockhart_nlc,core_area_um2,73992.3
lockhart_nlc,die_area_um2,75172.1
lockhart_nlc,excepted_endpoints,4
lockhart_nlc,exceptions,3
lockhart_nlc,hold_slack_ns,0.00664
lockhart_nlc,max_delays_ns,0.5
lockhart_nlc,period_ns,0.909
lockhart_nlc,power_mw,148.958
lockhart_nlc,setup_slack_ns,0.041854
lockhart_nlc,synth_cells,4023
lockhart_nlc,timed_endpoints,7792
lockhart_nlc,wire_length_um,90602.6
lockhart_nlc-eco,bench_latency_beyond_deskew_cycles,14
lockhart_nlc-eco,bench_samples_per_band_cycle,2
lockhart_nlc-eco,cell_area_um2,1176.64
lockhart_nlc-eco,core_area_um2,73992.3
lockhart_nlc-eco,die_area_um2,75172.1
lockhart_nlc-eco,excepted_endpoints,4
lockhart_nlc-eco,exceptions,3
lockhart_nlc-eco,hold_slack_ns,0.006789
lockhart_nlc-eco,max_delays_ns,0.5
lockhart_nlc-eco,period_ns,0.909
lockhart_nlc-eco,power_mw,148.966
lockhart_nlc-eco,setup_slack_ns,0.027522
lockhart_nlc-eco,synth_cells,4062
lockhart_nlc-eco,timed_endpoints,7792
lockhart_nlc-eco,wire_length_um,92344
lockhart_nlc-slot,bench_latency_beyond_deskew_cycles,14
lockhart_nlc-slot,bench_samples_per_band_cycle,2
lockhart_nlc-slot,cell_area_um2,1151.22
lockhart_nlc-slot,core_area_um2,67337.6
lockhart_nlc-slot,die_area_um2,68574.6
lockhart_nlc-slot,excepted_endpoints,4
lockhart_nlc-slot,exceptions,3
lockhart_nlc-slot,hold_slack_ns,0.003678
lockhart_nlc-slot,max_delays_ns,0.5
lockhart_nlc-slot,period_ns,0.909
lockhart_nlc-slot,power_mw,149.586
lockhart_nlc-slot,setup_slack_ns,0.027656
lockhart_nlc-slot,synth_cells,4023
lockhart_nlc-slot,timed_endpoints,7792
lockhart_nlc-slot,wire_length_um,148783
