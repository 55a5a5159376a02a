name,figure,value
medellin_ge,bench_lane_cycles_per_vertex,16
medellin_ge,cell_area_um2,6817.74
medellin_ge,core_area_um2,58264.3
medellin_ge,die_area_um2,60368.5
medellin_ge,excepted_endpoints,612
medellin_ge,exceptions,8
medellin_ge,hold_slack_ns,0.011321
medellin_ge,max_delays_ns,11.25
medellin_ge,period_ns,1.25
medellin_ge,power_mw,113.622
medellin_ge,setup_slack_ns,0.018445
medellin_ge,synth_cells,42605
medellin_ge,timed_endpoints,27792
medellin_ge,wire_length_um,460681
medellin_ge_eco,bench_lane_cycles_per_vertex,16
medellin_ge_eco,cell_area_um2,6937.48
medellin_ge_eco,core_area_um2,58264.3
medellin_ge_eco,die_area_um2,60368.5
medellin_ge_eco,excepted_endpoints,612
medellin_ge_eco,exceptions,8
medellin_ge_eco,hold_slack_ns,0.006192
medellin_ge_eco,max_delays_ns,11.25
medellin_ge_eco,period_ns,1.25
medellin_ge_eco,power_mw,113.692
medellin_ge_eco,setup_slack_ns,0.006633
medellin_ge_eco,synth_cells,42605
medellin_ge_eco,timed_endpoints,27792
medellin_ge_eco,wire_length_um,461361
