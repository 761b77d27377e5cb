name,figure,value
pti,bench_capture_overflows,0
pti,bench_checks_per_injection,12
pti,bench_inject_latency,6
pti,bench_injection_interval,16
pti,bench_shadow_latency,6
pti,bench_stream_end_ns,65230.6
pti,bench_stream_start_ns,60811.7
pti,cell_area_um2,6216.96
pti,core_area_um2,52301.4
pti,die_area_um2,54307.6
pti,excepted_endpoints,362
pti,exceptions,12
pti,hold_slack_ns,0.012442
pti,max_delays_ns,3.409
pti,period_ns,0.909
pti,power_mw,76.3275
pti,setup_slack_ns,0.031898
pti,synth_cells,24067
pti,timed_endpoints,49563
pti,wire_length_um,430219
pti_1200,bench_capture_overflows,0
pti_1200,bench_checks_per_injection,12
pti_1200,bench_inject_latency,6
pti_1200,bench_injection_interval,16
pti_1200,bench_shadow_latency,6
pti_1200,bench_stream_end_ns,70463
pti_1200,bench_stream_start_ns,66413.1
pti_1200,cell_area_um2,6134.05
pti_1200,core_area_um2,52301.4
pti_1200,die_area_um2,54307.6
pti_1200,excepted_endpoints,362
pti_1200,exceptions,12
pti_1200,hold_slack_ns,0.012429
pti_1200,max_delays_ns,3.333
pti_1200,period_ns,0.833
pti_1200,power_mw,82.8678
pti_1200,setup_slack_ns,0.04152
pti_1200,synth_cells,23801
pti_1200,timed_endpoints,49563
pti_1200,wire_length_um,434092
pti_1_0,bench_capture_overflows,0
pti_1_0,bench_checks_per_injection,12
pti_1_0,bench_inject_latency,6
pti_1_0,bench_injection_interval,16
pti_1_0,bench_shadow_latency,6
pti_1_0,bench_stream_end_ns,65230.6
pti_1_0,bench_stream_start_ns,60811.7
pti_1_0,cell_area_um2,6216.96
pti_1_0,core_area_um2,52301.4
pti_1_0,die_area_um2,54307.6
pti_1_0,excepted_endpoints,362
pti_1_0,exceptions,12
pti_1_0,hold_slack_ns,0.012442
pti_1_0,max_delays_ns,3.409
pti_1_0,period_ns,0.909
pti_1_0,power_mw,76.3253
pti_1_0,setup_slack_ns,0.031897
pti_1_0,synth_cells,23913
pti_1_0,timed_endpoints,49559
pti_1_0,wire_length_um,429817
pti_1_2,bench_capture_overflows,0
pti_1_2,bench_checks_per_injection,12
pti_1_2,bench_inject_latency,6
pti_1_2,bench_injection_interval,16
pti_1_2,bench_shadow_latency,6
pti_1_2,bench_stream_end_ns,70845.3
pti_1_2,bench_stream_start_ns,66426.4
pti_1_2,cell_area_um2,6216.96
pti_1_2,core_area_um2,52301.4
pti_1_2,die_area_um2,54307.6
pti_1_2,excepted_endpoints,362
pti_1_2,exceptions,12
pti_1_2,hold_slack_ns,0.012442
pti_1_2,max_delays_ns,3.409
pti_1_2,period_ns,0.909
pti_1_2,power_mw,76.3276
pti_1_2,setup_slack_ns,0.031898
pti_1_2,synth_cells,24421
pti_1_2,timed_endpoints,49563
pti_1_2,wire_length_um,430450
pti_2_1,bench_capture_overflows,0
pti_2_1,bench_checks_per_injection,12
pti_2_1,bench_inject_latency,6
pti_2_1,bench_injection_interval,16
pti_2_1,bench_shadow_latency,6
pti_2_1,bench_stream_end_ns,70463
pti_2_1,bench_stream_start_ns,66413.1
pti_2_1,cell_area_um2,6172.05
pti_2_1,core_area_um2,52301.4
pti_2_1,die_area_um2,54307.6
pti_2_1,excepted_endpoints,362
pti_2_1,exceptions,12
pti_2_1,hold_slack_ns,0.012488
pti_2_1,max_delays_ns,3.333
pti_2_1,period_ns,0.833
pti_2_1,power_mw,72.4612
pti_2_1,setup_slack_ns,0.068322
pti_2_1,synth_cells,23764
pti_2_1,timed_endpoints,49585
pti_2_1,wire_length_um,434734
pti_3_0,bench_capture_overflows,0
pti_3_0,bench_checks_per_injection,12
pti_3_0,bench_inject_latency,6
pti_3_0,bench_injection_interval,16
pti_3_0,bench_shadow_latency,6
pti_3_0,bench_stream_end_ns,70463
pti_3_0,bench_stream_start_ns,66413.1
pti_3_0,cell_area_um2,6145.43
pti_3_0,core_area_um2,46105.5
pti_3_0,die_area_um2,47985.7
pti_3_0,excepted_endpoints,362
pti_3_0,exceptions,12
pti_3_0,hold_slack_ns,0.012408
pti_3_0,max_delays_ns,3.333
pti_3_0,period_ns,0.833
pti_3_0,power_mw,72.5384
pti_3_0,setup_slack_ns,0.051523
pti_3_0,synth_cells,23764
pti_3_0,timed_endpoints,49585
pti_3_0,wire_length_um,472635
pti_4_0,bench_capture_overflows,0
pti_4_0,bench_checks_per_injection,12
pti_4_0,bench_inject_latency,6
pti_4_0,bench_injection_interval,16
pti_4_0,bench_shadow_latency,6
pti_4_0,bench_stream_end_ns,69644.2
pti_4_0,bench_stream_start_ns,65905.1
pti_4_0,cell_area_um2,6216.69
pti_4_0,core_area_um2,46105.5
pti_4_0,die_area_um2,47985.7
pti_4_0,excepted_endpoints,362
pti_4_0,exceptions,12
pti_4_0,hold_slack_ns,0.012375
pti_4_0,max_delays_ns,3.269
pti_4_0,period_ns,0.769
pti_4_0,power_mw,78.8045
pti_4_0,setup_slack_ns,0.040286
pti_4_0,synth_cells,23702
pti_4_0,timed_endpoints,49601
pti_4_0,wire_length_um,501296
