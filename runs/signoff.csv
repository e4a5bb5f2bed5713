name,figure,value
kilgore_rfo,bench_bist_cycles,23557
kilgore_rfo,bench_clean_lookups_per_cycle,1
kilgore_rfo,bench_request_to_result_cycles,5
kilgore_rfo,bench_writing_lookups_per_cycle,0.85
kilgore_rfo,cell_area_um2,10371.2
kilgore_rfo,core_area_um2,43002.4
kilgore_rfo,die_area_um2,43231.2
kilgore_rfo,excepted_endpoints,0
kilgore_rfo,exceptions,9
kilgore_rfo,hold_slack_ns,0.000347
kilgore_rfo,period_ns,1.25
kilgore_rfo,power_mw,101.846
kilgore_rfo,setup_slack_ns,0.003536
kilgore_rfo,synth_cells,73222
kilgore_rfo,timed_endpoints,53827
kilgore_rfo,wire_length_um,812908
kilgore_rfo_acks,bench_bist_cycles,23557
kilgore_rfo_acks,bench_clean_lookups_per_cycle,1
kilgore_rfo_acks,bench_hint_phase_ops_per_cycle,0.643
kilgore_rfo_acks,bench_hints_per_cycle,0.148
kilgore_rfo_acks,bench_request_to_result_cycles,5
kilgore_rfo_acks,bench_writing_lookups_per_cycle,0.85
kilgore_rfo_acks,cell_area_um2,10388.1
kilgore_rfo_acks,core_area_um2,43002.4
kilgore_rfo_acks,die_area_um2,43231.2
kilgore_rfo_acks,excepted_endpoints,0
kilgore_rfo_acks,exceptions,8
kilgore_rfo_acks,hold_slack_ns,0.000631
kilgore_rfo_acks,period_ns,1.25
kilgore_rfo_acks,power_mw,102.929
kilgore_rfo_acks,setup_slack_ns,0.000336
kilgore_rfo_acks,synth_cells,73428
kilgore_rfo_acks,timed_endpoints,62178
kilgore_rfo_acks,wire_length_um,814610
kilgore_rfo_eco,bench_bist_cycles,23557
kilgore_rfo_eco,bench_clean_lookups_per_cycle,1
kilgore_rfo_eco,bench_request_to_result_cycles,5
kilgore_rfo_eco,bench_writing_lookups_per_cycle,0.85
kilgore_rfo_eco,cell_area_um2,10387.7
kilgore_rfo_eco,core_area_um2,43002.4
kilgore_rfo_eco,die_area_um2,43231.2
kilgore_rfo_eco,excepted_endpoints,0
kilgore_rfo_eco,exceptions,9
kilgore_rfo_eco,hold_slack_ns,0.000631
kilgore_rfo_eco,period_ns,1.25
kilgore_rfo_eco,power_mw,101.872
kilgore_rfo_eco,setup_slack_ns,0.000336
kilgore_rfo_eco,synth_cells,73435
kilgore_rfo_eco,timed_endpoints,53935
kilgore_rfo_eco,wire_length_um,814547
