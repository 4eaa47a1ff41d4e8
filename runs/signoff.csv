name,figure,value
dmu,bench_accept_permille,1000
dmu,bench_accept_permille_beyond,310
dmu,bench_accept_permille_onebank,1000
dmu,bench_accept_permille_onelink,499
dmu,bench_accept_permille_ppm,1000
dmu,bench_accept_permille_twolink_writes,1000
dmu,bench_latency_advance_cycles,4
dmu,bench_latency_advance_pins_cycles,13
dmu,bench_latency_close_advance_cycles,8
dmu,bench_latency_request_cycles,9
dmu,bench_latency_request_first_word_cycles,8
dmu,cell_area_um2,14325.8
dmu,core_area_um2,34526.8
dmu,die_area_um2,36552.6
dmu,excepted_endpoints,254
dmu,exceptions,16
dmu,hold_slack_ns,0.015086
dmu,max_delays_ns,1.9999
dmu,period_ns,1
dmu,power_mw,156.871
dmu,setup_slack_ns,0.02446
dmu,synth_cells,80871
dmu,timed_endpoints,77708
dmu,wire_length_um,747930
