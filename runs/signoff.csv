name,figure,value
pti,bench_capture_overflows,0
pti,bench_checks_per_injection,12
pti,bench_inject_latency,6
pti,bench_injection_interval,16
pti,bench_shadow_latency,6
pti,bench_stream_end_ns,70845.3
pti,bench_stream_start_ns,66426.4
pti,cell_area_um2,6190.45
pti,core_area_um2,52301.4
pti,die_area_um2,54307.6
pti,excepted_endpoints,362
pti,exceptions,12
pti,hold_slack_ns,0.012142
pti,max_delays_ns,3.409
pti,period_ns,0.909
pti,power_mw,76.3013
pti,setup_slack_ns,0.066997
pti,synth_cells,23967
pti,timed_endpoints,49595
pti,wire_length_um,442186
pti_1200,bench_capture_overflows,0
pti_1200,bench_checks_per_injection,12
pti_1200,bench_inject_latency,6
pti_1200,bench_injection_interval,16
pti_1200,bench_shadow_latency,6
pti_1200,bench_stream_end_ns,70463
pti_1200,bench_stream_start_ns,66413.1
pti_1200,cell_area_um2,6139.97
pti_1200,core_area_um2,52301.4
pti_1200,die_area_um2,54307.6
pti_1200,excepted_endpoints,362
pti_1200,exceptions,12
pti_1200,hold_slack_ns,0.013902
pti_1200,max_delays_ns,3.333
pti_1200,period_ns,0.833
pti_1200,power_mw,83.1448
pti_1200,setup_slack_ns,0.042564
pti_1200,synth_cells,23858
pti_1200,timed_endpoints,49595
pti_1200,wire_length_um,440160
pti_1_0,bench_capture_overflows,0
pti_1_0,bench_checks_per_injection,12
pti_1_0,bench_inject_latency,6
pti_1_0,bench_injection_interval,16
pti_1_0,bench_shadow_latency,6
pti_1_0,bench_stream_end_ns,70845.3
pti_1_0,bench_stream_start_ns,66426.4
pti_1_0,cell_area_um2,6179.56
pti_1_0,core_area_um2,52301.4
pti_1_0,die_area_um2,54307.6
pti_1_0,excepted_endpoints,362
pti_1_0,exceptions,12
pti_1_0,hold_slack_ns,0.012653
pti_1_0,max_delays_ns,3.409
pti_1_0,period_ns,0.909
pti_1_0,power_mw,76.1749
pti_1_0,setup_slack_ns,0.039275
pti_1_0,synth_cells,23881
pti_1_0,timed_endpoints,49591
pti_1_0,wire_length_um,431857
pti_1_2,bench_capture_overflows,0
pti_1_2,bench_checks_per_injection,12
pti_1_2,bench_inject_latency,6
pti_1_2,bench_injection_interval,16
pti_1_2,bench_shadow_latency,6
pti_1_2,bench_stream_end_ns,70845.3
pti_1_2,bench_stream_start_ns,66426.4
pti_1_2,cell_area_um2,6190.45
pti_1_2,core_area_um2,52301.4
pti_1_2,die_area_um2,54307.6
pti_1_2,excepted_endpoints,362
pti_1_2,exceptions,12
pti_1_2,hold_slack_ns,0.012142
pti_1_2,max_delays_ns,3.409
pti_1_2,period_ns,0.909
pti_1_2,power_mw,76.3013
pti_1_2,setup_slack_ns,0.066997
pti_1_2,synth_cells,23967
pti_1_2,timed_endpoints,49595
pti_1_2,wire_length_um,442186
pti_2_1,bench_capture_overflows,0
pti_2_1,bench_checks_per_injection,12
pti_2_1,bench_inject_latency,6
pti_2_1,bench_injection_interval,16
pti_2_1,bench_shadow_latency,6
pti_2_1,bench_stream_end_ns,70463
pti_2_1,bench_stream_start_ns,66413.1
pti_2_1,cell_area_um2,6176.31
pti_2_1,core_area_um2,52301.4
pti_2_1,die_area_um2,54307.6
pti_2_1,excepted_endpoints,362
pti_2_1,exceptions,12
pti_2_1,hold_slack_ns,0.012306
pti_2_1,max_delays_ns,3.333
pti_2_1,period_ns,0.833
pti_2_1,power_mw,72.3803
pti_2_1,setup_slack_ns,0.064325
pti_2_1,synth_cells,23990
pti_2_1,timed_endpoints,49617
pti_2_1,wire_length_um,441157
pti_3_0,bench_capture_overflows,0
pti_3_0,bench_checks_per_injection,12
pti_3_0,bench_inject_latency,6
pti_3_0,bench_injection_interval,16
pti_3_0,bench_shadow_latency,6
pti_3_0,bench_stream_end_ns,70463
pti_3_0,bench_stream_start_ns,66413.1
pti_3_0,cell_area_um2,6190.92
pti_3_0,core_area_um2,46105.5
pti_3_0,die_area_um2,47985.7
pti_3_0,excepted_endpoints,362
pti_3_0,exceptions,12
pti_3_0,hold_slack_ns,0.013117
pti_3_0,max_delays_ns,3.333
pti_3_0,period_ns,0.833
pti_3_0,power_mw,72.3788
pti_3_0,setup_slack_ns,0.026102
pti_3_0,synth_cells,23990
pti_3_0,timed_endpoints,49617
pti_3_0,wire_length_um,468983
pti_4_0,bench_capture_overflows,0
pti_4_0,bench_checks_per_injection,12
pti_4_0,bench_inject_latency,6
pti_4_0,bench_injection_interval,16
pti_4_0,bench_shadow_latency,6
pti_4_0,bench_stream_end_ns,69644.2
pti_4_0,bench_stream_start_ns,65905.1
pti_4_0,cell_area_um2,6235.14
pti_4_0,core_area_um2,46105.5
pti_4_0,die_area_um2,47985.7
pti_4_0,excepted_endpoints,362
pti_4_0,exceptions,12
pti_4_0,hold_slack_ns,0.012546
pti_4_0,max_delays_ns,3.269
pti_4_0,period_ns,0.769
pti_4_0,power_mw,78.9234
pti_4_0,setup_slack_ns,0.044879
pti_4_0,synth_cells,23933
pti_4_0,timed_endpoints,49633
pti_4_0,wire_length_um,511177
