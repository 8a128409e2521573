name,figure,value
kunzite_moc_a,bench_hit_ops_per_cycle,8
kunzite_moc_a,bench_lookup_latency_cycles,5
kunzite_moc_a,cell_area_um2,4166.34
kunzite_moc_a,core_area_um2,49634.6
kunzite_moc_a,die_area_um2,49635.8
kunzite_moc_a,excepted_endpoints,8
kunzite_moc_a,exceptions,8
kunzite_moc_a,hold_slack_ns,0.018642
kunzite_moc_a,max_delays_ns,1.25
kunzite_moc_a,period_ns,1.25
kunzite_moc_a,power_mw,179.955
kunzite_moc_a,setup_slack_ns,0.066459
kunzite_moc_a,synth_cells,20540
kunzite_moc_a,timed_endpoints,27130
kunzite_moc_a,wire_length_um,571506
kunzite_moc_b,bench_hit_ops_per_cycle,8
kunzite_moc_b,bench_lookup_latency_cycles,5
kunzite_moc_b,cell_area_um2,4202.06
kunzite_moc_b,core_area_um2,48412.7
kunzite_moc_b,die_area_um2,48412.7
kunzite_moc_b,excepted_endpoints,8
kunzite_moc_b,exceptions,8
kunzite_moc_b,hold_slack_ns,0.017856
kunzite_moc_b,max_delays_ns,1.25
kunzite_moc_b,period_ns,1.25
kunzite_moc_b,power_mw,179.899
kunzite_moc_b,setup_slack_ns,0.080601
kunzite_moc_b,synth_cells,20540
kunzite_moc_b,timed_endpoints,27130
kunzite_moc_b,wire_length_um,570940
moc_bank,bench_hit_ops_per_cycle,8
moc_bank,bench_lookup_latency_cycles,5
moc_bank,cell_area_um2,789.711
moc_bank,core_area_um2,6442.64
moc_bank,die_area_um2,6519.8
moc_bank,excepted_endpoints,0
moc_bank,exceptions,2
moc_bank,hold_slack_ns,0.017758
moc_bank,period_ns,1.25
moc_bank,power_mw,37.2231
moc_bank,setup_slack_ns,0.126058
moc_bank,synth_cells,3047
moc_bank,timed_endpoints,7774
moc_bank,wire_length_um,74961.3
