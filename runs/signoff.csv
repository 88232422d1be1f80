name,figure,value
ru_port,bench_dl_latency_cycles,11
ru_port,bench_dl_words_per_cycle,1
ru_port,bench_ul_prb_cycles,6
ru_port,bench_ul_window_ns,1050
ru_port,cell_area_um2,3673.21
ru_port,core_area_um2,6187.17
ru_port,die_area_um2,6429.78
ru_port,excepted_endpoints,525
ru_port,exceptions,14
ru_port,hold_slack_ns,0.005989
ru_port,max_delays_ns,0.8
ru_port,period_ns,0.9697
ru_port,power_mw,4.00384
ru_port,setup_slack_ns,0.007578
ru_port,synth_cells,21271
ru_port,timed_endpoints,22634
ru_port,wire_length_um,130546
thames_fhm,bench_dl_latency_cycles,11
thames_fhm,bench_dl_words_per_cycle,1
thames_fhm,bench_ul_prb_cycles,6
thames_fhm,bench_ul_window_ns,1050
thames_fhm,cell_area_um2,18446.6
thames_fhm,core_area_um2,73048.7
thames_fhm,die_area_um2,74223.3
thames_fhm,excepted_endpoints,216
thames_fhm,exceptions,19
thames_fhm,hold_slack_ns,0.006701
thames_fhm,max_delays_ns,0.8
thames_fhm,period_ns,0.9697
thames_fhm,power_mw,99.1476
thames_fhm,setup_slack_ns,0.014475
thames_fhm,synth_cells,105578
thames_fhm,timed_endpoints,111904
thames_fhm,wire_length_um,1.00452e+06
