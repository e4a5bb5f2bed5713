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
