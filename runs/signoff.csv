name,figure,value
scrub_engine,bench_cycles,13502
scrub_engine,bench_full_from_ns,1662.5
scrub_engine,bench_full_to_ns,5226.8
scrub_engine,bench_idle_from_ns,5507.4
scrub_engine,bench_idle_to_ns,8363.4
scrub_engine,bench_lane_gbps,89.64
scrub_engine,cell_area_um2,18367.8
scrub_engine,core_area_um2,67767
scrub_engine,die_area_um2,70188
scrub_engine,excepted_endpoints,322
scrub_engine,exceptions,15
scrub_engine,hold_slack_ns,0.005304
scrub_engine,max_delays_ns,18.214
scrub_engine,period_ns,0.714
scrub_engine,power_mw,104.569
scrub_engine,setup_slack_ns,0.009326
scrub_engine,synth_cells,84559
scrub_engine,timed_endpoints,113086
scrub_engine,wire_length_um,1.18599e+06
scrub_engine_b0,bench_cycles,16737
scrub_engine_b0,bench_full_from_ns,1662.5
scrub_engine_b0,bench_full_to_ns,5226.8
scrub_engine_b0,bench_idle_from_ns,5507.4
scrub_engine_b0,bench_idle_to_ns,8363.4
scrub_engine_b0,bench_lane_gbps,89.64
scrub_engine_b0,cell_area_um2,18367.8
scrub_engine_b0,core_area_um2,67767
scrub_engine_b0,die_area_um2,70188
scrub_engine_b0,excepted_endpoints,322
scrub_engine_b0,exceptions,15
scrub_engine_b0,hold_slack_ns,0.005304
scrub_engine_b0,max_delays_ns,18.214
scrub_engine_b0,period_ns,0.714
scrub_engine_b0,power_mw,104.571
scrub_engine_b0,setup_slack_ns,0.011827
scrub_engine_b0,synth_cells,84288
scrub_engine_b0,timed_endpoints,113088
scrub_engine_b0,wire_length_um,1.1864e+06
