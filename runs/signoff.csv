name,figure,value
ifr_a0,bench_restore_cycles,8304
ifr_a0,cell_area_um2,5852.03
ifr_a0,core_area_um2,35958.3
ifr_a0,die_area_um2,36578.3
ifr_a0,excepted_endpoints,8
ifr_a0,exceptions,8
ifr_a0,hold_slack_ns,0.003829
ifr_a0,max_delays_ns,1
ifr_a0,period_ns,1
ifr_a0,power_mw,69.448
ifr_a0,setup_slack_ns,0.010556
ifr_a0,synth_cells,30697
ifr_a0,timed_endpoints,38038
ifr_a0,wire_length_um,333706
ifr_a0_eco1,bench_restore_cycles,8304
ifr_a0_eco1,cell_area_um2,5894.5
ifr_a0_eco1,core_area_um2,35958.3
ifr_a0_eco1,die_area_um2,36578.3
ifr_a0_eco1,excepted_endpoints,8
ifr_a0_eco1,exceptions,8
ifr_a0_eco1,hold_slack_ns,0.003827
ifr_a0_eco1,max_delays_ns,1
ifr_a0_eco1,period_ns,1
ifr_a0_eco1,power_mw,69.4996
ifr_a0_eco1,setup_slack_ns,0.010204
ifr_a0_eco1,synth_cells,31429
ifr_a0_eco1,timed_endpoints,38110
ifr_a0_eco1,wire_length_um,340531
ifr_a0_fast,bench_restore_cycles,8304
ifr_a0_fast,cell_area_um2,6081.41
ifr_a0_fast,core_area_um2,35958.3
ifr_a0_fast,die_area_um2,36578.3
ifr_a0_fast,excepted_endpoints,8
ifr_a0_fast,exceptions,8
ifr_a0_fast,hold_slack_ns,0.00152
ifr_a0_fast,max_delays_ns,1.909
ifr_a0_fast,period_ns,0.909
ifr_a0_fast,power_mw,76.4627
ifr_a0_fast,setup_slack_ns,0.022336
ifr_a0_fast,synth_cells,31548
ifr_a0_fast,timed_endpoints,38110
ifr_a0_fast,wire_length_um,337603
ifr_a0_fast_eco2,bench_restore_cycles,8304
ifr_a0_fast_eco2,cell_area_um2,6081.41
ifr_a0_fast_eco2,core_area_um2,35958.3
ifr_a0_fast_eco2,die_area_um2,36578.3
ifr_a0_fast_eco2,excepted_endpoints,8
ifr_a0_fast_eco2,exceptions,8
ifr_a0_fast_eco2,hold_slack_ns,0.00152
ifr_a0_fast_eco2,max_delays_ns,1.909
ifr_a0_fast_eco2,period_ns,0.909
ifr_a0_fast_eco2,power_mw,76.463
ifr_a0_fast_eco2,setup_slack_ns,0.022369
ifr_a0_fast_eco2,synth_cells,31742
ifr_a0_fast_eco2,timed_endpoints,38110
ifr_a0_fast_eco2,wire_length_um,337663
ifr_a0_lp,bench_restore_cycles,8304
ifr_a0_lp,cell_area_um2,6200.79
ifr_a0_lp,core_area_um2,35958.3
ifr_a0_lp,die_area_um2,36578.3
ifr_a0_lp,excepted_endpoints,8
ifr_a0_lp,exceptions,8
ifr_a0_lp,hold_slack_ns,0.001661
ifr_a0_lp,max_delays_ns,1.909
ifr_a0_lp,period_ns,0.909
ifr_a0_lp,power_mw,53.704
ifr_a0_lp,setup_slack_ns,0.022204
ifr_a0_lp,synth_cells,32350
ifr_a0_lp,timed_endpoints,38138
ifr_a0_lp,wire_length_um,333692
ifr_b0,bench_restore_cycles,8304
ifr_b0,cell_area_um2,5857.88
ifr_b0,core_area_um2,34158.8
ifr_b0,die_area_um2,34749.4
ifr_b0,excepted_endpoints,8
ifr_b0,exceptions,8
ifr_b0,hold_slack_ns,0.001898
ifr_b0,max_delays_ns,1
ifr_b0,period_ns,1
ifr_b0,power_mw,69.4538
ifr_b0,setup_slack_ns,0.041835
ifr_b0,synth_cells,30697
ifr_b0,timed_endpoints,38038
ifr_b0,wire_length_um,324743
ifr_b0_eco1,bench_restore_cycles,8304
ifr_b0_eco1,cell_area_um2,5903.98
ifr_b0_eco1,core_area_um2,34158.8
ifr_b0_eco1,die_area_um2,34749.4
ifr_b0_eco1,excepted_endpoints,8
ifr_b0_eco1,exceptions,8
ifr_b0_eco1,hold_slack_ns,0.001906
ifr_b0_eco1,max_delays_ns,1
ifr_b0_eco1,period_ns,1
ifr_b0_eco1,power_mw,69.5098
ifr_b0_eco1,setup_slack_ns,0.028961
ifr_b0_eco1,synth_cells,31429
ifr_b0_eco1,timed_endpoints,38110
ifr_b0_eco1,wire_length_um,331260
ifr_b0_fast,bench_restore_cycles,8304
ifr_b0_fast,cell_area_um2,6073.91
ifr_b0_fast,core_area_um2,34158.8
ifr_b0_fast,die_area_um2,34749.4
ifr_b0_fast,excepted_endpoints,8
ifr_b0_fast,exceptions,8
ifr_b0_fast,hold_slack_ns,0.002135
ifr_b0_fast,max_delays_ns,1.909
ifr_b0_fast,period_ns,0.909
ifr_b0_fast,power_mw,76.2445
ifr_b0_fast,setup_slack_ns,0.011621
ifr_b0_fast,synth_cells,31548
ifr_b0_fast,timed_endpoints,38110
ifr_b0_fast,wire_length_um,335596
ifr_b0_fast_eco2,bench_restore_cycles,8304
ifr_b0_fast_eco2,cell_area_um2,6073.91
ifr_b0_fast_eco2,core_area_um2,34158.8
ifr_b0_fast_eco2,die_area_um2,34749.4
ifr_b0_fast_eco2,excepted_endpoints,8
ifr_b0_fast_eco2,exceptions,8
ifr_b0_fast_eco2,hold_slack_ns,0.002135
ifr_b0_fast_eco2,max_delays_ns,1.909
ifr_b0_fast_eco2,period_ns,0.909
ifr_b0_fast_eco2,power_mw,76.2446
ifr_b0_fast_eco2,setup_slack_ns,0.011618
ifr_b0_fast_eco2,synth_cells,31742
ifr_b0_fast_eco2,timed_endpoints,38110
ifr_b0_fast_eco2,wire_length_um,335648
ifr_b0_lp,bench_restore_cycles,8304
ifr_b0_lp,cell_area_um2,6104.05
ifr_b0_lp,core_area_um2,34158.8
ifr_b0_lp,die_area_um2,34749.4
ifr_b0_lp,excepted_endpoints,8
ifr_b0_lp,exceptions,8
ifr_b0_lp,hold_slack_ns,0.003195
ifr_b0_lp,max_delays_ns,1.909
ifr_b0_lp,period_ns,0.909
ifr_b0_lp,power_mw,53.84
ifr_b0_lp,setup_slack_ns,0.015773
ifr_b0_lp,synth_cells,32350
ifr_b0_lp,timed_endpoints,38138
ifr_b0_lp,wire_length_um,333812
ifr_s0,bench_restore_cycles,8304
ifr_s0,cell_area_um2,6074.63
ifr_s0,core_area_um2,27748.6
ifr_s0,die_area_um2,27891.1
ifr_s0,excepted_endpoints,8
ifr_s0,exceptions,8
ifr_s0,hold_slack_ns,0.000745
ifr_s0,max_delays_ns,1.909
ifr_s0,period_ns,0.909
ifr_s0,power_mw,76.6048
ifr_s0,setup_slack_ns,0.012576
ifr_s0,synth_cells,31742
ifr_s0,timed_endpoints,38110
ifr_s0,wire_length_um,338512
