name,figure,value
vouzela_fw,bench_cycles,17351
vouzela_fw,bench_frame_rate_mfps,425.17
vouzela_fw,bench_latency_cycles,19
vouzela_fw,bench_traffic_end_ns,19290.5
vouzela_fw,bench_traffic_start_ns,14564.2
vouzela_fw,cell_area_um2,8344.76
vouzela_fw,core_area_um2,43276.4
vouzela_fw,die_area_um2,44277.7
vouzela_fw,excepted_endpoints,19270
vouzela_fw,exceptions,17
vouzela_fw,hold_slack_ns,0.009294
vouzela_fw,max_delays_ns,11.176
vouzela_fw,period_ns,1.176
vouzela_fw,power_mw,97.4
vouzela_fw,setup_slack_ns,0.080298
vouzela_fw,synth_cells,38936
vouzela_fw,timed_endpoints,41066
vouzela_fw,wire_length_um,823876
vouzela_fw_1ghz,bench_cycles,19694
vouzela_fw_1ghz,bench_frame_rate_mfps,500
vouzela_fw_1ghz,bench_latency_cycles,19
vouzela_fw_1ghz,bench_traffic_end_ns,18582.5
vouzela_fw_1ghz,bench_traffic_start_ns,14563.5
vouzela_fw_1ghz,cell_area_um2,8272.3
vouzela_fw_1ghz,core_area_um2,43276.4
vouzela_fw_1ghz,die_area_um2,44277.7
vouzela_fw_1ghz,excepted_endpoints,9740
vouzela_fw_1ghz,exceptions,17
vouzela_fw_1ghz,hold_slack_ns,0.012258
vouzela_fw_1ghz,max_delays_ns,11
vouzela_fw_1ghz,period_ns,1
vouzela_fw_1ghz,power_mw,114.752
vouzela_fw_1ghz,setup_slack_ns,0.047217
vouzela_fw_1ghz,synth_cells,42724
vouzela_fw_1ghz,timed_endpoints,41066
vouzela_fw_1ghz,wire_length_um,850889
vouzela_fw_1ghz_eco1,bench_cycles,19694
vouzela_fw_1ghz_eco1,bench_frame_rate_mfps,500
vouzela_fw_1ghz_eco1,bench_latency_cycles,19
vouzela_fw_1ghz_eco1,bench_traffic_end_ns,18582.5
vouzela_fw_1ghz_eco1,bench_traffic_start_ns,14563.5
vouzela_fw_1ghz_eco1,cell_area_um2,8398.49
vouzela_fw_1ghz_eco1,core_area_um2,43276.4
vouzela_fw_1ghz_eco1,die_area_um2,44277.7
vouzela_fw_1ghz_eco1,excepted_endpoints,9740
vouzela_fw_1ghz_eco1,exceptions,17
vouzela_fw_1ghz_eco1,hold_slack_ns,0.005174
vouzela_fw_1ghz_eco1,max_delays_ns,11
vouzela_fw_1ghz_eco1,period_ns,1
vouzela_fw_1ghz_eco1,power_mw,115.052
vouzela_fw_1ghz_eco1,setup_slack_ns,0.032129
vouzela_fw_1ghz_eco1,synth_cells,41944
vouzela_fw_1ghz_eco1,timed_endpoints,41066
vouzela_fw_1ghz_eco1,wire_length_um,853687
vouzela_fw_1ghz_spare,bench_cycles,19694
vouzela_fw_1ghz_spare,bench_frame_rate_mfps,500
vouzela_fw_1ghz_spare,bench_latency_cycles,19
vouzela_fw_1ghz_spare,bench_traffic_end_ns,18582.5
vouzela_fw_1ghz_spare,bench_traffic_start_ns,14563.5
vouzela_fw_1ghz_spare,cell_area_um2,7697.96
vouzela_fw_1ghz_spare,core_area_um2,43276.4
vouzela_fw_1ghz_spare,die_area_um2,44277.7
vouzela_fw_1ghz_spare,excepted_endpoints,7564
vouzela_fw_1ghz_spare,exceptions,17
vouzela_fw_1ghz_spare,hold_slack_ns,0.01256
vouzela_fw_1ghz_spare,max_delays_ns,11
vouzela_fw_1ghz_spare,period_ns,1
vouzela_fw_1ghz_spare,power_mw,117.431
vouzela_fw_1ghz_spare,setup_slack_ns,0.058623
vouzela_fw_1ghz_spare,synth_cells,38489
vouzela_fw_1ghz_spare,timed_endpoints,36838
vouzela_fw_1ghz_spare,wire_length_um,812326
vouzela_fw_compact,bench_cycles,17351
vouzela_fw_compact,bench_frame_rate_mfps,425.17
vouzela_fw_compact,bench_latency_cycles,19
vouzela_fw_compact,bench_traffic_end_ns,19290.5
vouzela_fw_compact,bench_traffic_start_ns,14564.2
vouzela_fw_compact,cell_area_um2,8649.09
vouzela_fw_compact,core_area_um2,34524
vouzela_fw_compact,die_area_um2,35418.2
vouzela_fw_compact,excepted_endpoints,9744
vouzela_fw_compact,exceptions,17
vouzela_fw_compact,hold_slack_ns,0.011753
vouzela_fw_compact,max_delays_ns,11.176
vouzela_fw_compact,period_ns,1.176
vouzela_fw_compact,power_mw,98.6864
vouzela_fw_compact,setup_slack_ns,0.062797
vouzela_fw_compact,synth_cells,41933
vouzela_fw_compact,timed_endpoints,41066
vouzela_fw_compact,wire_length_um,977476
vouzela_fw_eco1,bench_cycles,17351
vouzela_fw_eco1,bench_frame_rate_mfps,425.17
vouzela_fw_eco1,bench_latency_cycles,19
vouzela_fw_eco1,bench_traffic_end_ns,19290.5
vouzela_fw_eco1,bench_traffic_start_ns,14564.2
vouzela_fw_eco1,cell_area_um2,8344.78
vouzela_fw_eco1,core_area_um2,43276.4
vouzela_fw_eco1,die_area_um2,44277.7
vouzela_fw_eco1,excepted_endpoints,9740
vouzela_fw_eco1,exceptions,17
vouzela_fw_eco1,hold_slack_ns,0.009294
vouzela_fw_eco1,max_delays_ns,11.176
vouzela_fw_eco1,period_ns,1.176
vouzela_fw_eco1,power_mw,97.3999
vouzela_fw_eco1,setup_slack_ns,0.080293
vouzela_fw_eco1,synth_cells,41933
vouzela_fw_eco1,timed_endpoints,41066
vouzela_fw_eco1,wire_length_um,823851
