name,figure,value
sao,bench_ctu_cycles,8531
sao,cell_area_um2,8077.13
sao,core_area_um2,16803.2
sao,die_area_um2,18202.8
sao,excepted_endpoints,0
sao,exceptions,2
sao,hold_slack_ns,0.001096
sao,period_ns,0.943
sao,power_mw,66.5388
sao,setup_slack_ns,0.01813
sao,synth_cells,47246
sao,timed_endpoints,41710
sao,wire_length_um,249469
