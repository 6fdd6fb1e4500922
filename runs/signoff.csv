name,figure,value
bzura,bench_jet_interval_cycles,216
bzura,bench_traffic_start_ns,14937
bzura,cell_area_um2,13791.8
bzura,core_area_um2,34376.1
bzura,die_area_um2,36100.5
bzura,excepted_endpoints,1136
bzura,exceptions,10
bzura,hold_slack_ns,0.009727
bzura,max_delays_ns,0.693
bzura,period_ns,0.693
bzura,power_mw,44.4287
bzura,setup_slack_ns,0.009451
bzura,synth_cells,79415
bzura,timed_endpoints,68172
bzura,wire_length_um,575425
bzura_eco1,bench_jet_interval_cycles,216
bzura_eco1,bench_traffic_start_ns,14937
bzura_eco1,cell_area_um2,13800.6
bzura_eco1,core_area_um2,34376.1
bzura_eco1,die_area_um2,36100.5
bzura_eco1,excepted_endpoints,1136
bzura_eco1,exceptions,10
bzura_eco1,hold_slack_ns,0.009727
bzura_eco1,max_delays_ns,0.693
bzura_eco1,period_ns,0.693
bzura_eco1,power_mw,44.2194
bzura_eco1,setup_slack_ns,0.009481
bzura_eco1,synth_cells,79008
bzura_eco1,timed_endpoints,68328
bzura_eco1,wire_length_um,576193
bzura_eco2,bench_jet_interval_cycles,216
bzura_eco2,bench_traffic_start_ns,14915
bzura_eco2,cell_area_um2,13868.5
bzura_eco2,core_area_um2,34376.1
bzura_eco2,die_area_um2,36100.5
bzura_eco2,excepted_endpoints,1136
bzura_eco2,exceptions,10
bzura_eco2,hold_slack_ns,0.009727
bzura_eco2,max_delays_ns,0.693
bzura_eco2,period_ns,0.693
bzura_eco2,power_mw,44.3333
bzura_eco2,setup_slack_ns,0.009474
bzura_eco2,synth_cells,79075
bzura_eco2,timed_endpoints,68328
bzura_eco2,wire_length_um,577421
bzura_fast,bench_jet_interval_cycles,216
bzura_fast,bench_traffic_start_ns,14914
bzura_fast,cell_area_um2,13884.4
bzura_fast,core_area_um2,34376.1
bzura_fast,die_area_um2,36100.5
bzura_fast,excepted_endpoints,1136
bzura_fast,exceptions,10
bzura_fast,hold_slack_ns,0.009444
bzura_fast,max_delays_ns,0.656
bzura_fast,period_ns,0.656
bzura_fast,power_mw,46.4427
bzura_fast,setup_slack_ns,0.021047
bzura_fast,synth_cells,79868
bzura_fast,timed_endpoints,68324
bzura_fast,wire_length_um,581754
bzura_lp,bench_jet_interval_cycles,216
bzura_lp,bench_traffic_start_ns,14915
bzura_lp,cell_area_um2,13502.2
bzura_lp,cell_power_mw,22.2736
bzura_lp,core_area_um2,34376.1
bzura_lp,die_area_um2,36100.5
bzura_lp,excepted_endpoints,1136
bzura_lp,exceptions,10
bzura_lp,hold_slack_ns,0.009753
bzura_lp,max_delays_ns,0.693
bzura_lp,period_ns,0.693
bzura_lp,power_mw,39.9631
bzura_lp,setup_slack_ns,0.022266
bzura_lp,synth_cells,79075
bzura_lp,timed_endpoints,68324
bzura_lp,wire_length_um,556889
bzura_ns,bench_jet_interval_cycles,216
bzura_ns,bench_traffic_start_ns,14915
bzura_ns,cell_area_um2,13575.6
bzura_ns,cell_power_mw,23.2127
bzura_ns,core_area_um2,34379.9
bzura_ns,die_area_um2,36100.5
bzura_ns,excepted_endpoints,1132
bzura_ns,exceptions,10
bzura_ns,hold_slack_ns,0.009043
bzura_ns,max_delays_ns,0.693
bzura_ns,period_ns,0.693
bzura_ns,power_mw,40.8266
bzura_ns,setup_slack_ns,0.027971
bzura_ns,synth_cells,79133
bzura_ns,timed_endpoints,68310
bzura_ns,wire_length_um,560837
bzura_spare,bench_jet_interval_cycles,216
bzura_spare,bench_traffic_start_ns,14937
bzura_spare,cell_area_um2,13868.5
bzura_spare,core_area_um2,34376.1
bzura_spare,die_area_um2,36100.5
bzura_spare,excepted_endpoints,1136
bzura_spare,exceptions,10
bzura_spare,hold_slack_ns,0.009727
bzura_spare,max_delays_ns,0.693
bzura_spare,period_ns,0.693
bzura_spare,power_mw,44.317
bzura_spare,setup_slack_ns,0.009474
bzura_spare,synth_cells,79008
bzura_spare,timed_endpoints,68328
bzura_spare,wire_length_um,577033
