name,figure,value
sao,bench_ctu_cycles,8531
sao,cell_area_um2,8006.32
sao,core_area_um2,16803.2
sao,die_area_um2,18202.8
sao,excepted_endpoints,0
sao,exceptions,1
sao,hold_slack_ns,0.007861
sao,period_ns,0.943
sao,power_mw,65.9227
sao,setup_slack_ns,0.017062
sao,synth_cells,47246
sao,timed_endpoints,52024
sao,wire_length_um,248213
