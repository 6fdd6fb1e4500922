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
