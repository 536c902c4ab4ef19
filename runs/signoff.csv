name,figure,value
ddf_bank,bench_cycles,20373
ddf_bank,bench_lost_inserts_ppm,0
ddf_bank,bench_occupancy_pct,89.5
ddf_bank,bench_packets_per_kcycle,500.1
ddf_bank,bench_steady_from_ns,10343.8
ddf_bank,bench_steady_to_ns,17069.6
ddf_bank,cell_area_um2,568.678
ddf_bank,core_area_um2,3916.55
ddf_bank,die_area_um2,4058.27
ddf_bank,excepted_endpoints,0
ddf_bank,exceptions,2
ddf_bank,hold_slack_ns,0.014915
ddf_bank,period_ns,0.84
ddf_bank,power_mw,22.4952
ddf_bank,setup_slack_ns,0.008404
ddf_bank,synth_cells,2462
ddf_bank,timed_endpoints,3528
ddf_bank,wire_length_um,43931.9
ddf_sig,bench_cycles,20373
ddf_sig,bench_lost_inserts_ppm,0
ddf_sig,bench_occupancy_pct,89.5
ddf_sig,bench_packets_per_kcycle,500.1
ddf_sig,bench_steady_from_ns,10343.8
ddf_sig,bench_steady_to_ns,17069.6
ddf_sig,cell_area_um2,2503.47
ddf_sig,core_area_um2,8625.09
ddf_sig,die_area_um2,8827.75
ddf_sig,excepted_endpoints,0
ddf_sig,exceptions,2
ddf_sig,hold_slack_ns,0.009224
ddf_sig,period_ns,0.84
ddf_sig,power_mw,23.1325
ddf_sig,setup_slack_ns,0.007693
ddf_sig,synth_cells,13001
ddf_sig,timed_endpoints,8688
ddf_sig,wire_length_um,157390
ddf_top,bench_cycles,20373
ddf_top,bench_lost_inserts_ppm,0
ddf_top,bench_occupancy_pct,89.5
ddf_top,bench_packets_per_kcycle,500.1
ddf_top,bench_steady_from_ns,10343.8
ddf_top,bench_steady_to_ns,17069.6
ddf_top,cell_area_um2,5916.87
ddf_top,core_area_um2,37018.7
ddf_top,die_area_um2,38097.4
ddf_top,excepted_endpoints,12
ddf_top,exceptions,10
ddf_top,hold_slack_ns,-0.007224
ddf_top,max_delays_ns,0.84
ddf_top,period_ns,0.84
ddf_top,power_mw,135.376
ddf_top,setup_slack_ns,-0.405815
ddf_top,synth_cells,23461
ddf_top,timed_endpoints,29640
ddf_top,wire_length_um,404977
ddf_top_revb,bench_cycles,20373
ddf_top_revb,bench_lost_inserts_ppm,0
ddf_top_revb,bench_occupancy_pct,89.5
ddf_top_revb,bench_packets_per_kcycle,500.1
ddf_top_revb,bench_steady_from_ns,10343.8
ddf_top_revb,bench_steady_to_ns,17069.6
ddf_top_revb,cell_area_um2,5916.87
ddf_top_revb,core_area_um2,37018.7
ddf_top_revb,die_area_um2,38097.4
ddf_top_revb,excepted_endpoints,12
ddf_top_revb,exceptions,10
ddf_top_revb,hold_slack_ns,-0.014414
ddf_top_revb,max_delays_ns,0.84
ddf_top_revb,period_ns,0.84
ddf_top_revb,power_mw,135.376
ddf_top_revb,setup_slack_ns,-0.405819
ddf_top_revb,synth_cells,23484
ddf_top_revb,timed_endpoints,29642
ddf_top_revb,wire_length_um,405192
