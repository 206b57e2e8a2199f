name,figure,value
hualpen_tsc,bench_burst_end_ns,2.51815e+06
hualpen_tsc,bench_burst_start_ns,2.4371e+06
hualpen_tsc,bench_decode_cycles,7509
hualpen_tsc,cell_area_um2,951370
hualpen_tsc,core_area_um2,5.95326e+06
hualpen_tsc,die_area_um2,1.01251e+07
hualpen_tsc,excepted_endpoints,1936
hualpen_tsc,exceptions,18
hualpen_tsc,hold_slack_ns,0.083153
hualpen_tsc,max_delays_ns,9.708
hualpen_tsc,period_ns,9.708
hualpen_tsc,power_mw,92.7663
hualpen_tsc,setup_slack_ns,0.97493
hualpen_tsc,synth_cells,35290
hualpen_tsc,timed_endpoints,109625
hualpen_tsc,wire_length_um,3.02543e+06
hualpen_tsc_2,bench_burst_end_ns,2.51815e+06
hualpen_tsc_2,bench_burst_start_ns,2.4371e+06
hualpen_tsc_2,bench_decode_cycles,7509
hualpen_tsc_2,cell_area_um2,988770
hualpen_tsc_2,core_area_um2,5.95326e+06
hualpen_tsc_2,die_area_um2,1.01251e+07
hualpen_tsc_2,excepted_endpoints,1464
hualpen_tsc_2,exceptions,19
hualpen_tsc_2,hold_slack_ns,0.078256
hualpen_tsc_2,max_delays_ns,9.708
hualpen_tsc_2,period_ns,9.708
hualpen_tsc_2,power_mw,92.8697
hualpen_tsc_2,setup_slack_ns,0.943485
hualpen_tsc_2,synth_cells,35274
hualpen_tsc_2,timed_endpoints,117928
hualpen_tsc_2,wire_length_um,3.16318e+06
hualpen_tsc_eco1,bench_burst_end_ns,2.51815e+06
hualpen_tsc_eco1,bench_burst_start_ns,2.4371e+06
hualpen_tsc_eco1,bench_decode_cycles,7509
hualpen_tsc_eco1,cell_area_um2,951393
hualpen_tsc_eco1,core_area_um2,5.95326e+06
hualpen_tsc_eco1,die_area_um2,1.01251e+07
hualpen_tsc_eco1,excepted_endpoints,1936
hualpen_tsc_eco1,exceptions,18
hualpen_tsc_eco1,hold_slack_ns,0.083153
hualpen_tsc_eco1,max_delays_ns,9.708
hualpen_tsc_eco1,period_ns,9.708
hualpen_tsc_eco1,power_mw,92.7675
hualpen_tsc_eco1,setup_slack_ns,0.974495
hualpen_tsc_eco1,synth_cells,35600
hualpen_tsc_eco1,timed_endpoints,109623
hualpen_tsc_eco1,wire_length_um,3.02886e+06
hualpen_tsc_eco2,bench_burst_end_ns,2.51815e+06
hualpen_tsc_eco2,bench_burst_start_ns,2.4371e+06
hualpen_tsc_eco2,bench_decode_cycles,7509
hualpen_tsc_eco2,cell_area_um2,951426
hualpen_tsc_eco2,core_area_um2,5.95326e+06
hualpen_tsc_eco2,die_area_um2,1.01251e+07
hualpen_tsc_eco2,excepted_endpoints,1936
hualpen_tsc_eco2,exceptions,18
hualpen_tsc_eco2,hold_slack_ns,0.083153
hualpen_tsc_eco2,max_delays_ns,9.708
hualpen_tsc_eco2,period_ns,9.708
hualpen_tsc_eco2,power_mw,92.7675
hualpen_tsc_eco2,setup_slack_ns,0.974541
hualpen_tsc_eco2,synth_cells,35600
hualpen_tsc_eco2,timed_endpoints,118221
hualpen_tsc_eco2,wire_length_um,3.02905e+06
