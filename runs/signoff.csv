name,figure,value
smr,bench_row_cycles,136
smr,cell_area_um2,10275.5
smr,core_area_um2,30046.8
smr,die_area_um2,30800.2
smr,excepted_endpoints,0
smr,exceptions,2
smr,hold_slack_ns,0.009573
smr,logic_power_mw,65.0147
smr,period_ns,0.7407
smr,power_mw,195.59
smr,setup_slack_ns,0.022315
smr,synth_cells,57257
smr,timed_endpoints,56444
smr,wire_length_um,452205
smr_1500,bench_row_cycles,136
smr_1500,cell_area_um2,10393.7
smr_1500,core_area_um2,30046.8
smr_1500,die_area_um2,30800.2
smr_1500,excepted_endpoints,0
smr_1500,exceptions,2
smr_1500,hold_slack_ns,0.008368
smr_1500,logic_power_mw,72.8221
smr_1500,period_ns,0.6666
smr_1500,power_mw,217.555
smr_1500,setup_slack_ns,0.014127
smr_1500,synth_cells,57995
smr_1500,timed_endpoints,56444
smr_1500,wire_length_um,443150
