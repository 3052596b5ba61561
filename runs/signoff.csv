name,figure,value
fib_bank,bench_burst_lookups_per_kcycle,610
fib_bank,bench_burst_max_latency,45
fib_bank,bench_gap_first_held_offset,-1
fib_bank,bench_gap_move_misses,0
fib_bank,bench_latency_cycles,13
fib_bank,bench_lookups_per_kcycle,817
fib_bank,bench_one_bank_lookups_per_kcycle,500
fib_bank,cell_area_um2,3055.62
fib_bank,core_area_um2,12900.2
fib_bank,die_area_um2,13562.4
fib_bank,excepted_endpoints,0
fib_bank,exceptions,2
fib_bank,hold_slack_ns,0.00373
fib_bank,period_ns,1
fib_bank,power_mw,47.0825
fib_bank,setup_slack_ns,0.133041
fib_bank,synth_cells,11574
fib_bank,timed_endpoints,21542
fib_bank,wire_length_um,180077
fib_bank_f1100,bench_burst_lookups_per_kcycle,610
fib_bank_f1100,bench_burst_max_latency,46
fib_bank_f1100,bench_gap_first_held_offset,-1
fib_bank_f1100,bench_latency_cycles,13
fib_bank_f1100,bench_lookups_per_kcycle,817
fib_bank_f1100,bench_one_bank_lookups_per_kcycle,500
fib_bank_f1100,bench_replayed_lookups,16
fib_bank_f1100,bench_unfenced_move_misses,0
fib_bank_f1100,cell_area_um2,3172.33
fib_bank_f1100,core_area_um2,12900.2
fib_bank_f1100,die_area_um2,13562.4
fib_bank_f1100,excepted_endpoints,4
fib_bank_f1100,exceptions,4
fib_bank_f1100,hold_slack_ns,0.006566
fib_bank_f1100,multicycles,19
fib_bank_f1100,period_ns,0.909
fib_bank_f1100,power_mw,48.7786
fib_bank_f1100,setup_slack_ns,0.103151
fib_bank_f1100,synth_cells,11618
fib_bank_f1100,timed_endpoints,21542
fib_bank_f1100,wire_length_um,182478
fib_bank_revb,bench_burst_lookups_per_kcycle,610
fib_bank_revb,bench_burst_max_latency,46
fib_bank_revb,bench_gap_first_held_offset,-1
fib_bank_revb,bench_latency_cycles,13
fib_bank_revb,bench_lookups_per_kcycle,817
fib_bank_revb,bench_one_bank_lookups_per_kcycle,500
fib_bank_revb,bench_replayed_lookups,16
fib_bank_revb,bench_unfenced_move_misses,0
fib_bank_revb,cell_area_um2,3066.23
fib_bank_revb,core_area_um2,12900.2
fib_bank_revb,die_area_um2,13562.4
fib_bank_revb,eco_cells,137
fib_bank_revb,excepted_endpoints,0
fib_bank_revb,exceptions,2
fib_bank_revb,hold_slack_ns,0.003743
fib_bank_revb,period_ns,1
fib_bank_revb,power_mw,47.0906
fib_bank_revb,setup_slack_ns,0.138445
fib_bank_revb,synth_cells,11618
fib_bank_revb,timed_endpoints,21542
fib_bank_revb,wire_length_um,181145
fib_bank_revc,bench_burst_lookups_per_kcycle,610
fib_bank_revc,bench_burst_max_latency,46
fib_bank_revc,bench_gap_first_held_offset,-1
fib_bank_revc,bench_latency_cycles,13
fib_bank_revc,bench_lookups_per_kcycle,817
fib_bank_revc,bench_one_bank_lookups_per_kcycle,500
fib_bank_revc,bench_replayed_lookups,16
fib_bank_revc,bench_unfenced_move_misses,0
fib_bank_revc,cell_area_um2,3172.33
fib_bank_revc,core_area_um2,12900.2
fib_bank_revc,die_area_um2,13562.4
fib_bank_revc,excepted_endpoints,4
fib_bank_revc,exceptions,4
fib_bank_revc,hold_slack_ns,0.006577
fib_bank_revc,multicycles,19
fib_bank_revc,period_ns,0.909
fib_bank_revc,power_mw,48.7793
fib_bank_revc,setup_slack_ns,0.103231
fib_bank_revc,synth_cells,11715
fib_bank_revc,timed_endpoints,21542
fib_bank_revc,wire_length_um,183073
fib_dispatch,bench_burst_lookups_per_kcycle,610
fib_dispatch,bench_burst_max_latency,45
fib_dispatch,bench_gap_first_held_offset,-1
fib_dispatch,bench_gap_move_misses,0
fib_dispatch,bench_latency_cycles,13
fib_dispatch,bench_lookups_per_kcycle,817
fib_dispatch,bench_one_bank_lookups_per_kcycle,500
fib_dispatch,cell_area_um2,4066.04
fib_dispatch,core_area_um2,7811.79
fib_dispatch,die_area_um2,8336
fib_dispatch,excepted_endpoints,0
fib_dispatch,exceptions,2
fib_dispatch,hold_slack_ns,0.010359
fib_dispatch,period_ns,1
fib_dispatch,power_mw,5.04519
fib_dispatch,setup_slack_ns,0.048587
fib_dispatch,synth_cells,21641
fib_dispatch,timed_endpoints,23590
fib_dispatch,wire_length_um,225271
fib_dispatch_f1100,bench_burst_lookups_per_kcycle,610
fib_dispatch_f1100,bench_burst_max_latency,46
fib_dispatch_f1100,bench_gap_first_held_offset,-1
fib_dispatch_f1100,bench_latency_cycles,13
fib_dispatch_f1100,bench_lookups_per_kcycle,817
fib_dispatch_f1100,bench_one_bank_lookups_per_kcycle,500
fib_dispatch_f1100,bench_replayed_lookups,16
fib_dispatch_f1100,bench_unfenced_move_misses,0
fib_dispatch_f1100,cell_area_um2,4118.56
fib_dispatch_f1100,core_area_um2,7876.35
fib_dispatch_f1100,die_area_um2,8401.3
fib_dispatch_f1100,excepted_endpoints,4
fib_dispatch_f1100,exceptions,4
fib_dispatch_f1100,hold_slack_ns,0.012811
fib_dispatch_f1100,multicycles,19
fib_dispatch_f1100,period_ns,0.909
fib_dispatch_f1100,power_mw,5.50915
fib_dispatch_f1100,setup_slack_ns,0.038493
fib_dispatch_f1100,synth_cells,21403
fib_dispatch_f1100,timed_endpoints,23622
fib_dispatch_f1100,wire_length_um,231382
fib_top,bench_burst_lookups_per_kcycle,610
fib_top,bench_burst_max_latency,45
fib_top,bench_gap_first_held_offset,-1
fib_top,bench_gap_move_misses,0
fib_top,bench_latency_cycles,13
fib_top,bench_lookups_per_kcycle,817
fib_top,bench_one_bank_lookups_per_kcycle,500
fib_top,cell_area_um2,969.191
fib_top,core_area_um2,73853.2
fib_top,die_area_um2,74928.4
fib_top,die_aspect_ratio,1.61404
fib_top,excepted_endpoints,452
fib_top,exceptions,10
fib_top,hold_slack_ns,0.017043
fib_top,max_delays_ns,1
fib_top,multicycles,19
fib_top,period_ns,1
fib_top,power_mw,194.75
fib_top,setup_slack_ns,0.025804
fib_top,synth_cells,3798
fib_top,timed_endpoints,7568
fib_top,wire_length_um,69237.6
fib_top_f1100,bench_burst_lookups_per_kcycle,610
fib_top_f1100,bench_burst_max_latency,46
fib_top_f1100,bench_gap_first_held_offset,-1
fib_top_f1100,bench_latency_cycles,13
fib_top_f1100,bench_lookups_per_kcycle,817
fib_top_f1100,bench_one_bank_lookups_per_kcycle,500
fib_top_f1100,bench_replayed_lookups,16
fib_top_f1100,bench_unfenced_move_misses,0
fib_top_f1100,cell_area_um2,1136.31
fib_top_f1100,core_area_um2,73945.3
fib_top_f1100,die_area_um2,75021.4
fib_top_f1100,die_aspect_ratio,1.61604
fib_top_f1100,excepted_endpoints,452
fib_top_f1100,exceptions,10
fib_top_f1100,hold_slack_ns,0.010774
fib_top_f1100,max_delays_ns,0.909
fib_top_f1100,multicycles,19
fib_top_f1100,period_ns,0.909
fib_top_f1100,power_mw,203.534
fib_top_f1100,setup_slack_ns,0.009972
fib_top_f1100,synth_cells,4084
fib_top_f1100,timed_endpoints,7562
fib_top_f1100,wire_length_um,74496.2
fib_top_revb,bench_burst_lookups_per_kcycle,610
fib_top_revb,bench_burst_max_latency,46
fib_top_revb,bench_gap_first_held_offset,-1
fib_top_revb,bench_latency_cycles,13
fib_top_revb,bench_lookups_per_kcycle,817
fib_top_revb,bench_one_bank_lookups_per_kcycle,500
fib_top_revb,bench_replayed_lookups,16
fib_top_revb,bench_unfenced_move_misses,0
fib_top_revb,cell_area_um2,969.191
fib_top_revb,core_area_um2,73853.2
fib_top_revb,die_area_um2,74928.4
fib_top_revb,die_aspect_ratio,1.61404
fib_top_revb,excepted_endpoints,452
fib_top_revb,exceptions,10
fib_top_revb,hold_slack_ns,0.017043
fib_top_revb,max_delays_ns,1
fib_top_revb,multicycles,19
fib_top_revb,period_ns,1
fib_top_revb,power_mw,194.782
fib_top_revb,setup_slack_ns,0.025804
fib_top_revb,synth_cells,3798
fib_top_revb,timed_endpoints,7568
fib_top_revb,wire_length_um,69237.6
fib_top_revc,bench_burst_lookups_per_kcycle,610
fib_top_revc,bench_burst_max_latency,46
fib_top_revc,bench_gap_first_held_offset,-1
fib_top_revc,bench_latency_cycles,13
fib_top_revc,bench_lookups_per_kcycle,817
fib_top_revc,bench_one_bank_lookups_per_kcycle,500
fib_top_revc,bench_replayed_lookups,16
fib_top_revc,bench_unfenced_move_misses,0
fib_top_revc,cell_area_um2,1136.31
fib_top_revc,core_area_um2,73945.3
fib_top_revc,die_area_um2,75021.4
fib_top_revc,die_aspect_ratio,1.61604
fib_top_revc,excepted_endpoints,452
fib_top_revc,exceptions,10
fib_top_revc,hold_slack_ns,0.010774
fib_top_revc,max_delays_ns,0.909
fib_top_revc,multicycles,19
fib_top_revc,period_ns,0.909
fib_top_revc,power_mw,203.537
fib_top_revc,setup_slack_ns,0.009998
fib_top_revc,synth_cells,4084
fib_top_revc,timed_endpoints,7562
fib_top_revc,wire_length_um,74496.2
