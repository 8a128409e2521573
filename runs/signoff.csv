name,figure,value
kunzite_moc_a,bench_hit_ops_per_cycle,8
kunzite_moc_a,bench_lookup_latency_cycles,5
kunzite_moc_a,cell_area_um2,4125.86
kunzite_moc_a,core_area_um2,50460.7
kunzite_moc_a,die_area_um2,50462.3
kunzite_moc_a,die_aspect,2.00892
kunzite_moc_a,excepted_endpoints,8
kunzite_moc_a,exceptions,8
kunzite_moc_a,hold_slack_ns,0.017547
kunzite_moc_a,max_delays_ns,1.25
kunzite_moc_a,period_ns,1.25
kunzite_moc_a,power_mw,181.279
kunzite_moc_a,setup_slack_ns,0.096052
kunzite_moc_a,synth_cells,20548
kunzite_moc_a,timed_endpoints,27130
kunzite_moc_a,wire_length_um,583499
kunzite_moc_a_1g,bench_hit_ops_per_cycle,8
kunzite_moc_a_1g,bench_lookup_latency_cycles,5
kunzite_moc_a_1g,cell_area_um2,4313.03
kunzite_moc_a_1g,core_area_um2,50460.7
kunzite_moc_a_1g,die_area_um2,50462.3
kunzite_moc_a_1g,die_aspect,2.00892
kunzite_moc_a_1g,excepted_endpoints,8
kunzite_moc_a_1g,exceptions,7
kunzite_moc_a_1g,hold_slack_ns,0.017016
kunzite_moc_a_1g,max_delays_ns,1
kunzite_moc_a_1g,period_ns,1
kunzite_moc_a_1g,power_mw,141.527
kunzite_moc_a_1g,setup_slack_ns,0.065708
kunzite_moc_a_1g,synth_cells,20910
kunzite_moc_a_1g,timed_endpoints,32119
kunzite_moc_a_1g,wire_length_um,586551
kunzite_moc_a_8k,bench_hit_ops_per_cycle,8
kunzite_moc_a_8k,bench_lookup_latency_cycles,5
kunzite_moc_a_8k,cell_area_um2,4866.5
kunzite_moc_a_8k,core_area_um2,78695.6
kunzite_moc_a_8k,die_area_um2,78697.6
kunzite_moc_a_8k,die_aspect,1.9039
kunzite_moc_a_8k,excepted_endpoints,8
kunzite_moc_a_8k,exceptions,7
kunzite_moc_a_8k,hold_slack_ns,0.016227
kunzite_moc_a_8k,max_delays_ns,1.25
kunzite_moc_a_8k,period_ns,1.25
kunzite_moc_a_8k,power_mw,139.002
kunzite_moc_a_8k,setup_slack_ns,0.069705
kunzite_moc_a_8k,synth_cells,23341
kunzite_moc_a_8k,timed_endpoints,34734
kunzite_moc_a_8k,wire_length_um,688585
kunzite_moc_a_eco,bench_hit_ops_per_cycle,8
kunzite_moc_a_eco,bench_lookup_latency_cycles,5
kunzite_moc_a_eco,cell_area_um2,4127.93
kunzite_moc_a_eco,core_area_um2,50460.7
kunzite_moc_a_eco,die_area_um2,50462.3
kunzite_moc_a_eco,die_aspect,2.00892
kunzite_moc_a_eco,excepted_endpoints,8
kunzite_moc_a_eco,exceptions,8
kunzite_moc_a_eco,hold_slack_ns,0.017548
kunzite_moc_a_eco,max_delays_ns,1.25
kunzite_moc_a_eco,period_ns,1.25
kunzite_moc_a_eco,power_mw,181.28
kunzite_moc_a_eco,setup_slack_ns,0.094483
kunzite_moc_a_eco,synth_cells,20516
kunzite_moc_a_eco,timed_endpoints,27134
kunzite_moc_a_eco,wire_length_um,583716
kunzite_moc_a_metal,bench_hit_ops_per_cycle,8
kunzite_moc_a_metal,bench_lookup_latency_cycles,5
kunzite_moc_a_metal,cell_area_um2,4274.23
kunzite_moc_a_metal,core_area_um2,50460.7
kunzite_moc_a_metal,die_area_um2,50462.3
kunzite_moc_a_metal,die_aspect,2.00892
kunzite_moc_a_metal,excepted_endpoints,8
kunzite_moc_a_metal,exceptions,8
kunzite_moc_a_metal,hold_slack_ns,0.017546
kunzite_moc_a_metal,max_delays_ns,1.25
kunzite_moc_a_metal,period_ns,1.25
kunzite_moc_a_metal,power_mw,181.288
kunzite_moc_a_metal,setup_slack_ns,0.094473
kunzite_moc_a_metal,synth_cells,20633
kunzite_moc_a_metal,timed_endpoints,27138
kunzite_moc_a_metal,wire_length_um,584800
kunzite_moc_a_r2,bench_hit_ops_per_cycle,8
kunzite_moc_a_r2,bench_lookup_latency_cycles,5
kunzite_moc_a_r2,cell_area_um2,4342.83
kunzite_moc_a_r2,core_area_um2,50460.7
kunzite_moc_a_r2,die_area_um2,50462.3
kunzite_moc_a_r2,die_aspect,2.00892
kunzite_moc_a_r2,excepted_endpoints,8
kunzite_moc_a_r2,exceptions,7
kunzite_moc_a_r2,hold_slack_ns,0.012339
kunzite_moc_a_r2,max_delays_ns,1.25
kunzite_moc_a_r2,period_ns,1.25
kunzite_moc_a_r2,power_mw,128.464
kunzite_moc_a_r2,setup_slack_ns,0.061678
kunzite_moc_a_r2,synth_cells,20144
kunzite_moc_a_r2,timed_endpoints,32117
kunzite_moc_a_r2,wire_length_um,583532
kunzite_moc_a_spare,bench_hit_ops_per_cycle,8
kunzite_moc_a_spare,bench_lookup_latency_cycles,5
kunzite_moc_a_spare,cell_area_um2,4274.23
kunzite_moc_a_spare,core_area_um2,50460.7
kunzite_moc_a_spare,die_area_um2,50462.3
kunzite_moc_a_spare,die_aspect,2.00892
kunzite_moc_a_spare,excepted_endpoints,8
kunzite_moc_a_spare,exceptions,8
kunzite_moc_a_spare,hold_slack_ns,0.017548
kunzite_moc_a_spare,max_delays_ns,1.25
kunzite_moc_a_spare,period_ns,1.25
kunzite_moc_a_spare,power_mw,181.286
kunzite_moc_a_spare,setup_slack_ns,0.094473
kunzite_moc_a_spare,synth_cells,20516
kunzite_moc_a_spare,timed_endpoints,27134
kunzite_moc_a_spare,wire_length_um,584307
kunzite_moc_b,bench_hit_ops_per_cycle,8
kunzite_moc_b,bench_lookup_latency_cycles,5
kunzite_moc_b,cell_area_um2,4110
kunzite_moc_b,core_area_um2,48877.4
kunzite_moc_b,die_area_um2,48877.4
kunzite_moc_b,die_aspect,1.94583
kunzite_moc_b,excepted_endpoints,8
kunzite_moc_b,exceptions,8
kunzite_moc_b,hold_slack_ns,0.003891
kunzite_moc_b,max_delays_ns,1.25
kunzite_moc_b,period_ns,1.25
kunzite_moc_b,power_mw,181.476
kunzite_moc_b,setup_slack_ns,0.052283
kunzite_moc_b,synth_cells,20548
kunzite_moc_b,timed_endpoints,27130
kunzite_moc_b,wire_length_um,575965
kunzite_moc_b_1g,bench_hit_ops_per_cycle,8
kunzite_moc_b_1g,bench_lookup_latency_cycles,5
kunzite_moc_b_1g,cell_area_um2,4352.96
kunzite_moc_b_1g,core_area_um2,48877.4
kunzite_moc_b_1g,die_area_um2,48877.4
kunzite_moc_b_1g,die_aspect,1.94583
kunzite_moc_b_1g,excepted_endpoints,8
kunzite_moc_b_1g,exceptions,7
kunzite_moc_b_1g,hold_slack_ns,0.017349
kunzite_moc_b_1g,max_delays_ns,1
kunzite_moc_b_1g,period_ns,1
kunzite_moc_b_1g,power_mw,141.868
kunzite_moc_b_1g,setup_slack_ns,0.049155
kunzite_moc_b_1g,synth_cells,20910
kunzite_moc_b_1g,timed_endpoints,32119
kunzite_moc_b_1g,wire_length_um,595132
kunzite_moc_b_8k,bench_hit_ops_per_cycle,8
kunzite_moc_b_8k,bench_lookup_latency_cycles,5
kunzite_moc_b_8k,cell_area_um2,4822.41
kunzite_moc_b_8k,core_area_um2,76664.5
kunzite_moc_b_8k,die_area_um2,76664.5
kunzite_moc_b_8k,die_aspect,1.85471
kunzite_moc_b_8k,excepted_endpoints,8
kunzite_moc_b_8k,exceptions,7
kunzite_moc_b_8k,hold_slack_ns,0.018397
kunzite_moc_b_8k,max_delays_ns,1.25
kunzite_moc_b_8k,period_ns,1.25
kunzite_moc_b_8k,power_mw,138.933
kunzite_moc_b_8k,setup_slack_ns,0.063538
kunzite_moc_b_8k,synth_cells,23341
kunzite_moc_b_8k,timed_endpoints,34734
kunzite_moc_b_8k,wire_length_um,685689
kunzite_moc_b_eco,bench_hit_ops_per_cycle,8
kunzite_moc_b_eco,bench_lookup_latency_cycles,5
kunzite_moc_b_eco,cell_area_um2,4112
kunzite_moc_b_eco,core_area_um2,48877.4
kunzite_moc_b_eco,die_area_um2,48877.4
kunzite_moc_b_eco,die_aspect,1.94583
kunzite_moc_b_eco,excepted_endpoints,8
kunzite_moc_b_eco,exceptions,8
kunzite_moc_b_eco,hold_slack_ns,0.003891
kunzite_moc_b_eco,max_delays_ns,1.25
kunzite_moc_b_eco,period_ns,1.25
kunzite_moc_b_eco,power_mw,181.477
kunzite_moc_b_eco,setup_slack_ns,0.049149
kunzite_moc_b_eco,synth_cells,20516
kunzite_moc_b_eco,timed_endpoints,27134
kunzite_moc_b_eco,wire_length_um,576175
kunzite_moc_b_metal,bench_hit_ops_per_cycle,8
kunzite_moc_b_metal,bench_lookup_latency_cycles,5
kunzite_moc_b_metal,cell_area_um2,4248.2
kunzite_moc_b_metal,core_area_um2,48877.4
kunzite_moc_b_metal,die_area_um2,48877.4
kunzite_moc_b_metal,die_aspect,1.94583
kunzite_moc_b_metal,excepted_endpoints,8
kunzite_moc_b_metal,exceptions,8
kunzite_moc_b_metal,hold_slack_ns,0.003891
kunzite_moc_b_metal,max_delays_ns,1.25
kunzite_moc_b_metal,period_ns,1.25
kunzite_moc_b_metal,power_mw,181.484
kunzite_moc_b_metal,setup_slack_ns,0.049754
kunzite_moc_b_metal,synth_cells,20633
kunzite_moc_b_metal,timed_endpoints,27138
kunzite_moc_b_metal,wire_length_um,577309
kunzite_moc_b_r2,bench_hit_ops_per_cycle,8
kunzite_moc_b_r2,bench_lookup_latency_cycles,5
kunzite_moc_b_r2,cell_area_um2,4226.9
kunzite_moc_b_r2,core_area_um2,48877.4
kunzite_moc_b_r2,die_area_um2,48877.4
kunzite_moc_b_r2,die_aspect,1.94583
kunzite_moc_b_r2,excepted_endpoints,8
kunzite_moc_b_r2,exceptions,7
kunzite_moc_b_r2,hold_slack_ns,0.010268
kunzite_moc_b_r2,max_delays_ns,1.25
kunzite_moc_b_r2,period_ns,1.25
kunzite_moc_b_r2,power_mw,128.395
kunzite_moc_b_r2,setup_slack_ns,0.088698
kunzite_moc_b_r2,synth_cells,20144
kunzite_moc_b_r2,timed_endpoints,32117
kunzite_moc_b_r2,wire_length_um,576666
kunzite_moc_b_spare,bench_hit_ops_per_cycle,8
kunzite_moc_b_spare,bench_lookup_latency_cycles,5
kunzite_moc_b_spare,cell_area_um2,4248.2
kunzite_moc_b_spare,core_area_um2,48877.4
kunzite_moc_b_spare,die_area_um2,48877.4
kunzite_moc_b_spare,die_aspect,1.94583
kunzite_moc_b_spare,excepted_endpoints,8
kunzite_moc_b_spare,exceptions,8
kunzite_moc_b_spare,hold_slack_ns,0.003891
kunzite_moc_b_spare,max_delays_ns,1.25
kunzite_moc_b_spare,period_ns,1.25
kunzite_moc_b_spare,power_mw,181.483
kunzite_moc_b_spare,setup_slack_ns,0.049252
kunzite_moc_b_spare,synth_cells,20516
kunzite_moc_b_spare,timed_endpoints,27134
kunzite_moc_b_spare,wire_length_um,576721
moc_bank,cell_area_um2,800.836
moc_bank,core_area_um2,6502.74
moc_bank,die_area_um2,6558.32
moc_bank,excepted_endpoints,0
moc_bank,exceptions,2
moc_bank,hold_slack_ns,0.013361
moc_bank,period_ns,1.25
moc_bank,power_mw,37.5635
moc_bank,setup_slack_ns,0.11928
moc_bank,synth_cells,3047
moc_bank,timed_endpoints,7774
moc_bank,wire_length_um,72502.4
moc_bank_1g,cell_area_um2,825.097
moc_bank_1g,core_area_um2,6502.74
moc_bank_1g,die_area_um2,6558.32
moc_bank_1g,excepted_endpoints,0
moc_bank_1g,exceptions,1
moc_bank_1g,hold_slack_ns,0.010608
moc_bank_1g,period_ns,1
moc_bank_1g,power_mw,27.3455
moc_bank_1g,setup_slack_ns,0.052395
moc_bank_1g,synth_cells,3060
moc_bank_1g,timed_endpoints,9104
moc_bank_1g,wire_length_um,75642.6
moc_bank_8k,cell_area_um2,833.495
moc_bank_8k,core_area_um2,10223.6
moc_bank_8k,die_area_um2,11822.9
moc_bank_8k,excepted_endpoints,0
moc_bank_8k,exceptions,1
moc_bank_8k,hold_slack_ns,0.013349
moc_bank_8k,period_ns,1.25
moc_bank_8k,power_mw,27.718
moc_bank_8k,setup_slack_ns,0.070509
moc_bank_8k,synth_cells,3063
moc_bank_8k,timed_endpoints,9130
moc_bank_8k,wire_length_um,89629.1
moc_bank_r2,cell_area_um2,818.113
moc_bank_r2,core_area_um2,6502.74
moc_bank_r2,die_area_um2,6558.32
moc_bank_r2,excepted_endpoints,0
moc_bank_r2,exceptions,1
moc_bank_r2,hold_slack_ns,0.012109
moc_bank_r2,period_ns,1.25
moc_bank_r2,power_mw,25.2697
moc_bank_r2,setup_slack_ns,0.080578
moc_bank_r2,synth_cells,3060
moc_bank_r2,timed_endpoints,9104
moc_bank_r2,wire_length_um,72004.5
