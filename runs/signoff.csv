name,figure,value
dmu,bench_accept_permille,1000
dmu,bench_accept_permille_beyond,309
dmu,bench_accept_permille_onebank,1000
dmu,bench_accept_permille_onelink,499
dmu,bench_accept_permille_ppm,1000
dmu,bench_accept_permille_twolink_writes,1000
dmu,bench_latency_advance_cycles,4
dmu,bench_latency_advance_pins_cycles,13
dmu,bench_latency_close_advance_cycles,8
dmu,bench_latency_request_cycles,9
dmu,bench_latency_request_first_word_cycles,8
dmu,cell_area_um2,13170.8
dmu,core_area_um2,28022.8
dmu,die_area_um2,29849.3
dmu,excepted_endpoints,256
dmu,exceptions,16
dmu,hold_slack_ns,0.015226
dmu,max_delays_ns,2.7777
dmu,period_ns,0.8889
dmu,power_mw,65.7383
dmu,setup_slack_ns,0.044771
dmu,synth_cells,67540
dmu,timed_endpoints,78650
dmu,wire_length_um,692217
