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
dmu,cell_area_um2,12973.7
dmu,core_area_um2,28022.8
dmu,die_area_um2,29849.3
dmu,excepted_endpoints,256
dmu,exceptions,16
dmu,hold_slack_ns,0.016116
dmu,max_delays_ns,2.7777
dmu,period_ns,0.8889
dmu,power_mw,65.6484
dmu,setup_slack_ns,0.078943
dmu,synth_cells,66914
dmu,timed_endpoints,77538
dmu,wire_length_um,693689
