name,figure,value
pair_tile,bench_window_latency_cycles,150
pair_tile,bench_window_period_cycles,72
pair_tile,cell_area_um2,255061
pair_tile,core_area_um2,503926
pair_tile,die_area_um2,537652
pair_tile,excepted_endpoints,0
pair_tile,exceptions,4
pair_tile,hold_slack_ns,0.066362
pair_tile,period_ns,7.5
pair_tile,power_mw,8.31572
pair_tile,setup_slack_ns,0.740788
pair_tile,synth_cells,19157
pair_tile,timed_endpoints,5490
pair_tile,wire_length_um,699484
pi0_veto,bench_window_latency_cycles,150
pi0_veto,bench_window_period_cycles,72
pi0_veto,cell_area_um2,594586
pi0_veto,core_area_um2,4.36593e+06
pi0_veto,die_area_um2,4.48287e+06
pi0_veto,die_aspect,4.00181
pi0_veto,excepted_endpoints,8
pi0_veto,exceptions,6
pi0_veto,hold_slack_ns,0.079198
pi0_veto,max_delays_ns,7.5
pi0_veto,period_ns,7.5
pi0_veto,power_mw,69.4038
pi0_veto,setup_slack_ns,0.179761
pi0_veto,synth_cells,29649
pi0_veto,timed_endpoints,21336
pi0_veto,wire_length_um,2.30549e+06
