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
sf_slice_b,bench_lookup_latency_cycles,7
sf_slice_b,bench_lookups_per_kcycle,868
sf_slice_b,cell_area_um2,14685.7
sf_slice_b,core_area_um2,69442.8
sf_slice_b,die_area_um2,72307.5
sf_slice_b,eco_cells,76
sf_slice_b,excepted_endpoints,2104
sf_slice_b,exceptions,10
sf_slice_b,hold_slack_ns,0.007634
sf_slice_b,max_delays_ns,11
sf_slice_b,period_ns,1
sf_slice_b,power_mw,79.0474
sf_slice_b,setup_slack_ns,0.000516
sf_slice_b,synth_cells,79685
sf_slice_b,timed_endpoints,76582
sf_slice_b,wire_length_um,1.29682e+06
