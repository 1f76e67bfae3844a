name,figure,value
cck_bank,bench_cycles,3116
cck_bank,bench_events_per_kcycle,8000
cck_bank,bench_latency_cycles,13
cck_bank,bench_traffic_end_ns,3084
cck_bank,bench_traffic_start_ns,84
cck_bank,cell_area_um2,3758.11
cck_bank,core_area_um2,8531.05
cck_bank,die_area_um2,8966.91
cck_bank,excepted_endpoints,0
cck_bank,exceptions,2
cck_bank,hold_slack_ns,0.00939
cck_bank,period_ns,1
cck_bank,power_mw,28.3809
cck_bank,setup_slack_ns,0.008738
cck_bank,synth_cells,20149
cck_bank,timed_endpoints,19718
cck_bank,wire_length_um,217224
cck_ingress,bench_cycles,3116
cck_ingress,bench_events_per_kcycle,8000
cck_ingress,bench_latency_cycles,13
cck_ingress,bench_traffic_end_ns,3084
cck_ingress,bench_traffic_start_ns,84
cck_ingress,cell_area_um2,6199.75
cck_ingress,core_area_um2,19979.5
cck_ingress,die_area_um2,20348
cck_ingress,excepted_endpoints,0
cck_ingress,exceptions,2
cck_ingress,hold_slack_ns,0.005018
cck_ingress,period_ns,1
cck_ingress,power_mw,34.9336
cck_ingress,setup_slack_ns,0.005122
cck_ingress,synth_cells,32705
cck_ingress,timed_endpoints,30348
cck_ingress,wire_length_um,593587
cck_top,bench_cycles,3116
cck_top,bench_events_per_kcycle,8000
cck_top,bench_latency_cycles,13
cck_top,bench_traffic_end_ns,3084
cck_top,bench_traffic_start_ns,84
cck_top,cell_area_um2,1566.64
cck_top,core_area_um2,69988.5
cck_top,die_area_um2,70905.8
cck_top,excepted_endpoints,0
cck_top,exceptions,2
cck_top,hold_slack_ns,0.007837
cck_top,period_ns,1
cck_top,power_mw,152.153
cck_top,setup_slack_ns,0.01606
cck_top,synth_cells,4917
cck_top,timed_endpoints,13252
cck_top,wire_length_um,178134
