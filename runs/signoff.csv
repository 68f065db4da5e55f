name,figure,value
aqp,bench_lane_rate_pct,95.98
aqp,bench_latency_max_cycles,17
aqp,bench_latency_min_cycles,17
aqp,cell_area_um2,9171.42
aqp,core_area_um2,35290.6
aqp,die_area_um2,37035.5
aqp,excepted_endpoints,428
aqp,exceptions,10
aqp,hold_slack_ns,-0.00731
aqp,latency_spread_cycles,0
aqp,max_delays_ns,0.8417
aqp,period_ns,0.8417
aqp,setup_slack_ns,0.0119
aqp,synth_cells,62559
aqp,timed_endpoints,43048
aqp,wire_length_um,408681
