name,figure,value
tsu,bench_credit_latency_max,163
tsu,bench_credit_latency_mean,145
tsu,bench_inflight_max,25
tsu,bench_setup_cycles,6
tsu,bench_strip_cycles,2462
tsu,bench_strip_rate,0.1633
tsu,cell_area_um2,10183.5
tsu,core_area_um2,25719.5
tsu,die_area_um2,26426.8
tsu,excepted_endpoints,504
tsu,exceptions,24
tsu,hold_slack_ns,0.001549
tsu,max_delays_ns,1.111
tsu,period_ns,1.111
tsu,power_mw,45.4946
tsu,setup_slack_ns,0.032348
tsu,strip_rate_share,0.9798
tsu,synth_cells,60171
tsu,timed_endpoints,76936
tsu,wire_length_um,411095
tsu_1ghz,bench_credit_latency_max,163
tsu_1ghz,bench_credit_latency_mean,145
tsu_1ghz,bench_inflight_max,25
tsu_1ghz,bench_setup_cycles,6
tsu_1ghz,bench_strip_cycles,2463
tsu_1ghz,bench_strip_rate,0.1632
tsu_1ghz,cell_area_um2,10133.5
tsu_1ghz,core_area_um2,25719.5
tsu_1ghz,die_area_um2,26426.8
tsu_1ghz,excepted_endpoints,504
tsu_1ghz,exceptions,24
tsu_1ghz,hold_slack_ns,0.001774
tsu_1ghz,max_delays_ns,2.111
tsu_1ghz,period_ns,1
tsu_1ghz,power_mw,49.4814
tsu_1ghz,setup_slack_ns,0.026585
tsu_1ghz,strip_rate_share,0.9792
tsu_1ghz,synth_cells,59678
tsu_1ghz,timed_endpoints,76936
tsu_1ghz,wire_length_um,409740
tsu_1ghz_meco,bench_credit_latency_max,163
tsu_1ghz_meco,bench_credit_latency_mean,145
tsu_1ghz_meco,bench_inflight_max,25
tsu_1ghz_meco,bench_setup_cycles,6
tsu_1ghz_meco,bench_strip_cycles,2463
tsu_1ghz_meco,bench_strip_rate,0.1632
tsu_1ghz_meco,cell_area_um2,10236
tsu_1ghz_meco,core_area_um2,25719.5
tsu_1ghz_meco,die_area_um2,26426.8
tsu_1ghz_meco,excepted_endpoints,504
tsu_1ghz_meco,exceptions,24
tsu_1ghz_meco,hold_slack_ns,0.001362
tsu_1ghz_meco,max_delays_ns,2.111
tsu_1ghz_meco,period_ns,1
tsu_1ghz_meco,power_mw,49.9459
tsu_1ghz_meco,setup_slack_ns,0.029817
tsu_1ghz_meco,strip_rate_share,0.9792
tsu_1ghz_meco,synth_cells,59557
tsu_1ghz_meco,timed_endpoints,76942
tsu_1ghz_meco,wire_length_um,414330
tsu_1ghz_spare,bench_credit_latency_max,163
tsu_1ghz_spare,bench_credit_latency_mean,145
tsu_1ghz_spare,bench_inflight_max,25
tsu_1ghz_spare,bench_setup_cycles,6
tsu_1ghz_spare,bench_strip_cycles,2463
tsu_1ghz_spare,bench_strip_rate,0.1632
tsu_1ghz_spare,cell_area_um2,10236
tsu_1ghz_spare,core_area_um2,25719.5
tsu_1ghz_spare,die_area_um2,26426.8
tsu_1ghz_spare,excepted_endpoints,504
tsu_1ghz_spare,exceptions,24
tsu_1ghz_spare,hold_slack_ns,0.001362
tsu_1ghz_spare,max_delays_ns,2.111
tsu_1ghz_spare,period_ns,1
tsu_1ghz_spare,power_mw,49.9458
tsu_1ghz_spare,setup_slack_ns,0.029817
tsu_1ghz_spare,strip_rate_share,0.9792
tsu_1ghz_spare,synth_cells,59404
tsu_1ghz_spare,timed_endpoints,76936
tsu_1ghz_spare,wire_length_um,414236
tsu_compact,bench_credit_latency_max,163
tsu_compact,bench_credit_latency_mean,145
tsu_compact,bench_inflight_max,25
tsu_compact,bench_setup_cycles,6
tsu_compact,bench_strip_cycles,2462
tsu_compact,bench_strip_rate,0.1633
tsu_compact,cell_area_um2,10350.6
tsu_compact,core_area_um2,21036.2
tsu_compact,die_area_um2,21676.3
tsu_compact,excepted_endpoints,504
tsu_compact,exceptions,24
tsu_compact,hold_slack_ns,0.001931
tsu_compact,max_delays_ns,1.111
tsu_compact,period_ns,1.111
tsu_compact,power_mw,45.4832
tsu_compact,setup_slack_ns,0.012083
tsu_compact,strip_rate_share,0.9798
tsu_compact,synth_cells,60272
tsu_compact,timed_endpoints,76936
tsu_compact,wire_length_um,381893
tsu_deep,bench_credit_latency_max,163
tsu_deep,bench_credit_latency_mean,145
tsu_deep,bench_inflight_max,25
tsu_deep,bench_setup_cycles,6
tsu_deep,bench_stall_rate,0.1666
tsu_deep,bench_strip_cycles,2462
tsu_deep,bench_strip_rate,0.1633
tsu_deep,cell_area_um2,10381
tsu_deep,core_area_um2,24705.1
tsu_deep,die_area_um2,25398.4
tsu_deep,excepted_endpoints,504
tsu_deep,exceptions,24
tsu_deep,hold_slack_ns,0.003055
tsu_deep,max_delays_ns,1.111
tsu_deep,period_ns,1.111
tsu_deep,power_mw,45.7138
tsu_deep,setup_slack_ns,0.012347
tsu_deep,stall_rate_share,0.9996
tsu_deep,strip_rate_share,0.9798
tsu_deep,synth_cells,60144
tsu_deep,timed_endpoints,76984
tsu_deep,wire_length_um,386184
tsu_eco,bench_credit_latency_max,163
tsu_eco,bench_credit_latency_mean,145
tsu_eco,bench_inflight_max,25
tsu_eco,bench_setup_cycles,6
tsu_eco,bench_strip_cycles,2462
tsu_eco,bench_strip_rate,0.1633
tsu_eco,cell_area_um2,10199.9
tsu_eco,core_area_um2,25719.5
tsu_eco,die_area_um2,26426.8
tsu_eco,excepted_endpoints,504
tsu_eco,exceptions,24
tsu_eco,hold_slack_ns,0.001549
tsu_eco,max_delays_ns,1.111
tsu_eco,period_ns,1.111
tsu_eco,power_mw,45.4985
tsu_eco,setup_slack_ns,0.032348
tsu_eco,strip_rate_share,0.9798
tsu_eco,synth_cells,60384
tsu_eco,timed_endpoints,76936
tsu_eco,wire_length_um,419453
tsu_lp,bench_credit_latency_max,163
tsu_lp,bench_credit_latency_mean,145
tsu_lp,bench_inflight_max,25
tsu_lp,bench_setup_cycles,6
tsu_lp,bench_strip_cycles,2462
tsu_lp,bench_strip_rate,0.1633
tsu_lp,cell_area_um2,10199.9
tsu_lp,core_area_um2,25719.5
tsu_lp,die_area_um2,26426.8
tsu_lp,excepted_endpoints,504
tsu_lp,exceptions,24
tsu_lp,hold_slack_ns,0.002446
tsu_lp,max_delays_ns,1.111
tsu_lp,period_ns,1.111
tsu_lp,power_mw,45.2707
tsu_lp,setup_slack_ns,0.012168
tsu_lp,strip_rate_share,0.9798
tsu_lp,synth_cells,60384
tsu_lp,timed_endpoints,76936
tsu_lp,wire_length_um,419453
