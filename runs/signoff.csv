name,figure,value
eru,bench_cycles,14178
eru,bench_first_latency_cycles,20
eru,bench_lookup_rate_pct,100
eru,bench_segment_rate_pct,99.9
eru,cell_area_um2,12435.8
eru,core_area_um2,77271.7
eru,die_area_um2,78550
eru,excepted_endpoints,1332
eru,exceptions,10
eru,hold_slack_ns,0.006975
eru,max_delays_ns,1
eru,period_ns,1
eru,power_mw,131.057
eru,setup_slack_ns,0.054878
eru,synth_cells,55257
eru,timed_endpoints,78834
eru,wire_length_um,736717
eru_compact,bench_cycles,14178
eru_compact,bench_first_latency_cycles,20
eru_compact,bench_lookup_rate_pct,100
eru_compact,bench_segment_rate_pct,99.9
eru_compact,cell_area_um2,12421.4
eru_compact,core_area_um2,65598
eru_compact,die_area_um2,66758.1
eru_compact,excepted_endpoints,1332
eru_compact,exceptions,10
eru_compact,hold_slack_ns,0.007931
eru_compact,max_delays_ns,1
eru_compact,period_ns,1
eru_compact,power_mw,130.487
eru_compact,setup_slack_ns,0.117045
eru_compact,synth_cells,55257
eru_compact,timed_endpoints,78802
eru_compact,wire_length_um,738284
eru_eco_a,bench_cycles,14178
eru_eco_a,bench_first_latency_cycles,20
eru_eco_a,bench_lookup_rate_pct,100
eru_eco_a,bench_segment_rate_pct,99.9
eru_eco_a,cell_area_um2,12439.4
eru_eco_a,core_area_um2,77271.7
eru_eco_a,die_area_um2,78550
eru_eco_a,excepted_endpoints,1332
eru_eco_a,exceptions,10
eru_eco_a,hold_slack_ns,0.006975
eru_eco_a,max_delays_ns,1
eru_eco_a,period_ns,1
eru_eco_a,power_mw,131.073
eru_eco_a,setup_slack_ns,0.055129
eru_eco_a,synth_cells,55314
eru_eco_a,timed_endpoints,78834
eru_eco_a,wire_length_um,737176
eru_eco_b,bench_cycles,14178
eru_eco_b,bench_first_latency_cycles,20
eru_eco_b,bench_lookup_rate_pct,100
eru_eco_b,bench_segment_rate_pct,99.9
eru_eco_b,cell_area_um2,12471
eru_eco_b,core_area_um2,77271.7
eru_eco_b,die_area_um2,78550
eru_eco_b,excepted_endpoints,1336
eru_eco_b,exceptions,10
eru_eco_b,hold_slack_ns,0.005644
eru_eco_b,max_delays_ns,1
eru_eco_b,period_ns,1
eru_eco_b,power_mw,131.185
eru_eco_b,setup_slack_ns,0.051048
eru_eco_b,synth_cells,55560
eru_eco_b,timed_endpoints,78934
eru_eco_b,wire_length_um,740615
eru_eco_c,bench_cycles,14178
eru_eco_c,bench_first_latency_cycles,20
eru_eco_c,bench_lookup_rate_pct,100
eru_eco_c,bench_segment_rate_pct,99.9
eru_eco_c,cell_area_um2,12435.8
eru_eco_c,core_area_um2,77271.7
eru_eco_c,die_area_um2,78550
eru_eco_c,excepted_endpoints,1332
eru_eco_c,exceptions,10
eru_eco_c,hold_slack_ns,0.006975
eru_eco_c,max_delays_ns,1
eru_eco_c,period_ns,1
eru_eco_c,power_mw,131.059
eru_eco_c,setup_slack_ns,0.054076
eru_eco_c,synth_cells,55272
eru_eco_c,timed_endpoints,78836
eru_eco_c,wire_length_um,737120
eru_fast,bench_cycles,14178
eru_fast,bench_first_latency_cycles,20
eru_fast,bench_lookup_rate_pct,100
eru_fast,bench_segment_rate_pct,99.9
eru_fast,cell_area_um2,12597.8
eru_fast,core_area_um2,77271.7
eru_fast,die_area_um2,78550
eru_fast,excepted_endpoints,1332
eru_fast,exceptions,10
eru_fast,hold_slack_ns,0.00691
eru_fast,max_delays_ns,0.833
eru_fast,period_ns,0.833
eru_fast,power_mw,149.631
eru_fast,setup_slack_ns,0.021483
eru_fast,synth_cells,55257
eru_fast,timed_endpoints,78834
eru_fast,wire_length_um,751276
