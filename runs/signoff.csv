name,figure,value
eru,bench_cycles,14178
eru,bench_first_latency_cycles,20
eru,bench_lookup_rate_pct,100
eru,bench_segment_rate_pct,99.9
eru,cell_area_um2,12249.7
eru,core_area_um2,77271.7
eru,die_area_um2,78550
eru,excepted_endpoints,1332
eru,exceptions,10
eru,hold_slack_ns,0.00687
eru,max_delays_ns,1
eru,period_ns,1
eru,power_mw,130.462
eru,setup_slack_ns,0.116918
eru,synth_cells,55257
eru,timed_endpoints,78676
eru,wire_length_um,738011
eru_compact,bench_cycles,14178
eru_compact,bench_first_latency_cycles,20
eru_compact,bench_lookup_rate_pct,100
eru_compact,bench_segment_rate_pct,99.9
eru_compact,cell_area_um2,12345
eru_compact,core_area_um2,65598
eru_compact,die_area_um2,66758.1
eru_compact,excepted_endpoints,1332
eru_compact,exceptions,10
eru_compact,hold_slack_ns,0.008755
eru_compact,max_delays_ns,1
eru_compact,period_ns,1
eru_compact,power_mw,130.334
eru_compact,setup_slack_ns,0.10744
eru_compact,synth_cells,55257
eru_compact,timed_endpoints,78676
eru_compact,wire_length_um,728342
eru_eco_a,bench_cycles,14178
eru_eco_a,bench_first_latency_cycles,20
eru_eco_a,bench_lookup_rate_pct,100
eru_eco_a,bench_segment_rate_pct,99.9
eru_eco_a,cell_area_um2,12253.4
eru_eco_a,core_area_um2,77271.7
eru_eco_a,die_area_um2,78550
eru_eco_a,excepted_endpoints,1332
eru_eco_a,exceptions,10
eru_eco_a,hold_slack_ns,0.00687
eru_eco_a,max_delays_ns,1
eru_eco_a,period_ns,1
eru_eco_a,power_mw,130.478
eru_eco_a,setup_slack_ns,0.115021
eru_eco_a,synth_cells,55386
eru_eco_a,timed_endpoints,78676
eru_eco_a,wire_length_um,738485
eru_eco_b,bench_cycles,14178
eru_eco_b,bench_first_latency_cycles,20
eru_eco_b,bench_lookup_rate_pct,100
eru_eco_b,bench_segment_rate_pct,99.9
eru_eco_b,cell_area_um2,12286.2
eru_eco_b,core_area_um2,77271.7
eru_eco_b,die_area_um2,78550
eru_eco_b,excepted_endpoints,1336
eru_eco_b,exceptions,10
eru_eco_b,hold_slack_ns,0.00649
eru_eco_b,max_delays_ns,1
eru_eco_b,period_ns,1
eru_eco_b,power_mw,130.597
eru_eco_b,setup_slack_ns,0.115371
eru_eco_b,synth_cells,55343
eru_eco_b,timed_endpoints,78776
eru_eco_b,wire_length_um,741889
eru_fast,bench_cycles,14178
eru_fast,bench_first_latency_cycles,20
eru_fast,bench_lookup_rate_pct,100
eru_fast,bench_segment_rate_pct,99.9
eru_fast,cell_area_um2,12427.1
eru_fast,core_area_um2,77271.7
eru_fast,die_area_um2,78550
eru_fast,excepted_endpoints,1332
eru_fast,exceptions,10
eru_fast,hold_slack_ns,0.007935
eru_fast,max_delays_ns,0.833
eru_fast,period_ns,0.833
eru_fast,setup_slack_ns,0.034137
eru_fast,synth_cells,55257
eru_fast,timed_endpoints,78676
eru_fast,wire_length_um,750503
