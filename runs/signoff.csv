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
dmu,cell_area_um2,13102.1
dmu,core_area_um2,28022.8
dmu,die_area_um2,29849.3
dmu,excepted_endpoints,254
dmu,exceptions,16
dmu,hold_slack_ns,0.013769
dmu,max_delays_ns,2.7777
dmu,period_ns,0.8889
dmu,power_mw,82.2543
dmu,setup_slack_ns,0.041567
dmu,synth_cells,67462
dmu,timed_endpoints,78094
dmu,wire_length_um,700462
