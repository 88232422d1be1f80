name,figure,value
ru_port,bench_dl_latency_cycles,11
ru_port,bench_dl_words_per_cycle,1
ru_port,bench_ul_prb_cycles,6
ru_port,bench_ul_window_ns,1050
ru_port,cell_area_um2,3648.27
ru_port,core_area_um2,6187.17
ru_port,die_area_um2,6429.78
ru_port,hold_slack_ns,0.001894
ru_port,period_ns,0.9697
ru_port,power_mw,3.8466
ru_port,setup_slack_ns,0.009053
ru_port,synth_cells,21192
