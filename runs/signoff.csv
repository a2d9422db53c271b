name,figure,value
sf_slice,bench_lookup_latency_cycles,7
sf_slice,bench_lookups_per_kcycle,868
sf_slice,cell_area_um2,14678.5
sf_slice,core_area_um2,69442.8
sf_slice,die_area_um2,72307.5
sf_slice,excepted_endpoints,2096
sf_slice,exceptions,10
sf_slice,hold_slack_ns,0.007098
sf_slice,max_delays_ns,11
sf_slice,period_ns,1
sf_slice,power_mw,79.0791
sf_slice,setup_slack_ns,0.007587
sf_slice,synth_cells,80126
sf_slice,timed_endpoints,76574
sf_slice,wire_length_um,1.29689e+06
