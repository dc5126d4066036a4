name,figure,value
smr,bench_row_cycles,136
smr,cell_area_um2,10407.7
smr,core_area_um2,30046.8
smr,die_area_um2,30800.2
smr,excepted_endpoints,0
smr,exceptions,1
smr,hold_slack_ns,-0.053169
smr,logic_power_mw,65.1155
smr,period_ns,0.7407
smr,power_mw,195.599
smr,setup_slack_ns,0.019106
smr,synth_cells,57257
smr,timed_endpoints,69934
smr,wire_length_um,447164
smr_1500,bench_row_cycles,136
smr_1500,cell_area_um2,10491.7
smr_1500,core_area_um2,30046.8
smr_1500,die_area_um2,30800.2
smr_1500,excepted_endpoints,0
smr_1500,exceptions,1
smr_1500,hold_slack_ns,-0.04361
smr_1500,logic_power_mw,72.5724
smr_1500,period_ns,0.6666
smr_1500,power_mw,217.386
smr_1500,setup_slack_ns,0.012913
smr_1500,synth_cells,57995
smr_1500,timed_endpoints,69934
smr_1500,wire_length_um,451351
smr_1500_eco1,bench_row_cycles,136
smr_1500_eco1,cell_area_um2,10491.7
smr_1500_eco1,core_area_um2,30046.8
smr_1500_eco1,die_area_um2,30800.2
smr_1500_eco1,excepted_endpoints,0
smr_1500_eco1,exceptions,1
smr_1500_eco1,hold_slack_ns,-0.04361
smr_1500_eco1,logic_power_mw,72.5727
smr_1500_eco1,period_ns,0.6666
smr_1500_eco1,power_mw,217.386
smr_1500_eco1,setup_slack_ns,0.012913
smr_1500_eco1,synth_cells,57995
smr_1500_eco1,timed_endpoints,69934
smr_1500_eco1,wire_length_um,451353
smr_1500_eco2,bench_row_cycles,136
smr_1500_eco2,cell_area_um2,10491.7
smr_1500_eco2,core_area_um2,30046.8
smr_1500_eco2,die_area_um2,30800.2
smr_1500_eco2,excepted_endpoints,0
smr_1500_eco2,exceptions,1
smr_1500_eco2,hold_slack_ns,0.005692
smr_1500_eco2,logic_power_mw,72.5728
smr_1500_eco2,period_ns,0.6666
smr_1500_eco2,power_mw,217.386
smr_1500_eco2,setup_slack_ns,0.012913
smr_1500_eco2,synth_cells,57995
smr_1500_eco2,timed_endpoints,69934
smr_1500_eco2,wire_length_um,451372
smr_eco1,bench_row_cycles,136
smr_eco1,cell_area_um2,10407.7
smr_eco1,core_area_um2,30046.8
smr_eco1,die_area_um2,30800.2
smr_eco1,excepted_endpoints,0
smr_eco1,exceptions,1
smr_eco1,hold_slack_ns,-0.053169
smr_eco1,logic_power_mw,65.115
smr_eco1,period_ns,0.7407
smr_eco1,power_mw,195.599
smr_eco1,setup_slack_ns,0.019106
smr_eco1,synth_cells,57257
smr_eco1,timed_endpoints,69934
smr_eco1,wire_length_um,447172
smr_eco2,bench_row_cycles,136
smr_eco2,cell_area_um2,10414.7
smr_eco2,core_area_um2,30046.8
smr_eco2,die_area_um2,30800.2
smr_eco2,excepted_endpoints,0
smr_eco2,exceptions,1
smr_eco2,hold_slack_ns,-0.052951
smr_eco2,logic_power_mw,65.1389
smr_eco2,period_ns,0.7407
smr_eco2,power_mw,195.622
smr_eco2,setup_slack_ns,0.019084
smr_eco2,synth_cells,57270
smr_eco2,timed_endpoints,69979
smr_eco2,wire_length_um,447579
smr_eco3,bench_row_cycles,136
smr_eco3,cell_area_um2,10414.7
smr_eco3,core_area_um2,30046.8
smr_eco3,die_area_um2,30800.2
smr_eco3,excepted_endpoints,0
smr_eco3,exceptions,1
smr_eco3,hold_slack_ns,0.007954
smr_eco3,logic_power_mw,65.139
smr_eco3,period_ns,0.7407
smr_eco3,power_mw,195.623
smr_eco3,setup_slack_ns,0.019084
smr_eco3,synth_cells,57270
smr_eco3,timed_endpoints,69979
smr_eco3,wire_length_um,447600
smr_l1,bench_row_cycles,136
smr_l1,cell_area_um2,5234.32
smr_l1,core_area_um2,11270.2
smr_l1,die_area_um2,11736.3
smr_l1,excepted_endpoints,0
smr_l1,exceptions,1
smr_l1,hold_slack_ns,-0.042449
smr_l1,logic_power_mw,32.457
smr_l1,period_ns,0.7407
smr_l1,power_mw,97.8158
smr_l1,setup_slack_ns,0.019064
smr_l1,synth_cells,29087
smr_l1,timed_endpoints,35519
smr_l1,wire_length_um,227194
smr_l1_eco1,bench_row_cycles,136
smr_l1_eco1,cell_area_um2,5234.32
smr_l1_eco1,core_area_um2,11270.2
smr_l1_eco1,die_area_um2,11736.3
smr_l1_eco1,excepted_endpoints,0
smr_l1_eco1,exceptions,1
smr_l1_eco1,hold_slack_ns,0.010215
smr_l1_eco1,logic_power_mw,32.4573
smr_l1_eco1,period_ns,0.7407
smr_l1_eco1,power_mw,97.8161
smr_l1_eco1,setup_slack_ns,0.019045
smr_l1_eco1,synth_cells,29087
smr_l1_eco1,timed_endpoints,35519
smr_l1_eco1,wire_length_um,227218
