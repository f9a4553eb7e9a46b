name,figure,value
sao,bench_ctu_cycles,8531
sao,cell_area_um2,9107.11
sao,core_area_um2,16848.9
sao,die_area_um2,18250.4
sao,excepted_endpoints,0
sao,exceptions,2
sao,hold_slack_ns,-0.008263
sao,period_ns,0.943
sao,power_mw,70.6446
sao,setup_slack_ns,-0.004353
sao,synth_cells,47471
sao,timed_endpoints,41604
sao,wire_length_um,278943
