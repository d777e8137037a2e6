name,figure,value
tree_verifier,bench_cycles,19085
tree_verifier,bench_hit_latency_cycles,4
tree_verifier,bench_virus_end_ns,17348.3
tree_verifier,bench_virus_engine_pct,98.53
tree_verifier,bench_virus_start_ns,11791.5
tree_verifier,bench_walk_interval_cycles,34.56
tree_verifier,cell_area_um2,12957.1
tree_verifier,core_area_um2,46754.2
tree_verifier,die_area_um2,47701.1
tree_verifier,excepted_endpoints,36368
tree_verifier,exceptions,13
tree_verifier,hold_slack_ns,0.008721
tree_verifier,max_delays_ns,13.409
tree_verifier,period_ns,0.909
tree_verifier,power_mw,87.5905
tree_verifier,setup_slack_ns,0.030982
tree_verifier,synth_cells,69761
tree_verifier,timed_endpoints,92464
tree_verifier,wire_length_um,1.14233e+06
tree_verifier_eco1,bench_cycles,19085
tree_verifier_eco1,bench_hit_latency_cycles,4
tree_verifier_eco1,bench_virus_end_ns,17348.3
tree_verifier_eco1,bench_virus_engine_pct,98.53
tree_verifier_eco1,bench_virus_start_ns,11791.5
tree_verifier_eco1,bench_walk_interval_cycles,34.56
tree_verifier_eco1,cell_area_um2,12958.1
tree_verifier_eco1,core_area_um2,46754.2
tree_verifier_eco1,die_area_um2,47701.1
tree_verifier_eco1,excepted_endpoints,36370
tree_verifier_eco1,exceptions,13
tree_verifier_eco1,hold_slack_ns,0.008991
tree_verifier_eco1,max_delays_ns,13.409
tree_verifier_eco1,period_ns,0.909
tree_verifier_eco1,power_mw,87.5934
tree_verifier_eco1,setup_slack_ns,0.030982
tree_verifier_eco1,synth_cells,69982
tree_verifier_eco1,timed_endpoints,92469
tree_verifier_eco1,wire_length_um,1.14247e+06
tree_verifier_eco2,bench_cycles,19017
tree_verifier_eco2,bench_hit_latency_cycles,4
tree_verifier_eco2,bench_virus_end_ns,17286.5
tree_verifier_eco2,bench_virus_engine_pct,98.48
tree_verifier_eco2,bench_virus_start_ns,11710.6
tree_verifier_eco2,bench_walk_interval_cycles,34.65
tree_verifier_eco2,cell_area_um2,8931.34
tree_verifier_eco2,core_area_um2,39822.6
tree_verifier_eco2,die_area_um2,40696.9
tree_verifier_eco2,excepted_endpoints,24186
tree_verifier_eco2,exceptions,13
tree_verifier_eco2,hold_slack_ns,0.005269
tree_verifier_eco2,max_delays_ns,13.409
tree_verifier_eco2,period_ns,0.909
tree_verifier_eco2,power_mw,82.4474
tree_verifier_eco2,setup_slack_ns,0.038517
tree_verifier_eco2,synth_cells,48285
tree_verifier_eco2,timed_endpoints,63207
tree_verifier_eco2,wire_length_um,919333
tree_verifier_repair1,bench_cycles,19085
tree_verifier_repair1,bench_hit_latency_cycles,4
tree_verifier_repair1,bench_virus_end_ns,17348.3
tree_verifier_repair1,bench_virus_engine_pct,98.53
tree_verifier_repair1,bench_virus_start_ns,11791.5
tree_verifier_repair1,bench_walk_interval_cycles,34.56
tree_verifier_repair1,cell_area_um2,12848.3
tree_verifier_repair1,core_area_um2,46754.2
tree_verifier_repair1,die_area_um2,47701.1
tree_verifier_repair1,excepted_endpoints,36378
tree_verifier_repair1,exceptions,13
tree_verifier_repair1,hold_slack_ns,0.008851
tree_verifier_repair1,max_delays_ns,13.409
tree_verifier_repair1,period_ns,0.909
tree_verifier_repair1,power_mw,87.2842
tree_verifier_repair1,setup_slack_ns,0.034405
tree_verifier_repair1,synth_cells,69387
tree_verifier_repair1,timed_endpoints,92483
tree_verifier_repair1,wire_length_um,1.13326e+06
tree_verifier_repair2,bench_cycles,19017
tree_verifier_repair2,bench_hit_latency_cycles,4
tree_verifier_repair2,bench_virus_end_ns,17286.5
tree_verifier_repair2,bench_virus_engine_pct,98.48
tree_verifier_repair2,bench_virus_start_ns,11710.6
tree_verifier_repair2,bench_walk_interval_cycles,34.65
tree_verifier_repair2,cell_area_um2,8965.61
tree_verifier_repair2,core_area_um2,39822.6
tree_verifier_repair2,die_area_um2,40696.9
tree_verifier_repair2,excepted_endpoints,24188
tree_verifier_repair2,exceptions,13
tree_verifier_repair2,hold_slack_ns,0.007593
tree_verifier_repair2,max_delays_ns,13.409
tree_verifier_repair2,period_ns,0.909
tree_verifier_repair2,power_mw,82.517
tree_verifier_repair2,setup_slack_ns,0.033611
tree_verifier_repair2,synth_cells,47949
tree_verifier_repair2,timed_endpoints,63212
tree_verifier_repair2,wire_length_um,922851
tree_verifier_v2,bench_cycles,19017
tree_verifier_v2,bench_hit_latency_cycles,4
tree_verifier_v2,bench_virus_end_ns,17286.5
tree_verifier_v2,bench_virus_engine_pct,98.48
tree_verifier_v2,bench_virus_start_ns,11710.6
tree_verifier_v2,bench_walk_interval_cycles,34.65
tree_verifier_v2,cell_area_um2,8931.34
tree_verifier_v2,core_area_um2,39822.6
tree_verifier_v2,die_area_um2,40696.9
tree_verifier_v2,excepted_endpoints,24184
tree_verifier_v2,exceptions,13
tree_verifier_v2,hold_slack_ns,0.00425
tree_verifier_v2,max_delays_ns,13.409
tree_verifier_v2,period_ns,0.909
tree_verifier_v2,power_mw,82.4467
tree_verifier_v2,setup_slack_ns,0.038517
tree_verifier_v2,synth_cells,47841
tree_verifier_v2,timed_endpoints,63202
tree_verifier_v2,wire_length_um,918915
