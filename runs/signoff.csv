name,figure,value
gadulka_cse,bench_drain_latency_cycles,0
gadulka_cse,bench_sort_cycles,1231
gadulka_cse,bench_sort_cycles_lattice_x_inner,965
gadulka_cse,bench_sort_cycles_lattice_y_inner,965
gadulka_cse,bench_sort_cycles_lattice_z_inner,965
gadulka_cse,bench_sort_cycles_previous_sorted,965
gadulka_cse,bench_sort_cycles_previous_sorted_random,1093
gadulka_cse,bench_sort_cycles_random,1244
gadulka_cse,cell_area_um2,8279.34
gadulka_cse,core_area_um2,45083.2
gadulka_cse,die_area_um2,45083.2
gadulka_cse,excepted_endpoints,1336
gadulka_cse,exceptions,13
gadulka_cse,hold_slack_ns,0.006258
gadulka_cse,max_delays_ns,1.5
gadulka_cse,period_ns,1
gadulka_cse,power_mw,55.7192
gadulka_cse,setup_slack_ns,0.146892
gadulka_cse,synth_cells,47874
gadulka_cse,timed_endpoints,64827
gadulka_cse,wire_length_um,479761
gadulka_cse_eco1,bench_drain_latency_cycles,0
gadulka_cse_eco1,bench_sort_cycles,1231
gadulka_cse_eco1,bench_sort_cycles_lattice_x_inner,965
gadulka_cse_eco1,bench_sort_cycles_lattice_y_inner,965
gadulka_cse_eco1,bench_sort_cycles_lattice_z_inner,965
gadulka_cse_eco1,bench_sort_cycles_previous_sorted,965
gadulka_cse_eco1,bench_sort_cycles_previous_sorted_random,1093
gadulka_cse_eco1,bench_sort_cycles_random,1244
gadulka_cse_eco1,cell_area_um2,8163.5
gadulka_cse_eco1,core_area_um2,45083.2
gadulka_cse_eco1,die_area_um2,45083.2
gadulka_cse_eco1,excepted_endpoints,1336
gadulka_cse_eco1,exceptions,13
gadulka_cse_eco1,hold_slack_ns,0.00609
gadulka_cse_eco1,max_delays_ns,1.5
gadulka_cse_eco1,period_ns,1
gadulka_cse_eco1,power_mw,72.0695
gadulka_cse_eco1,setup_slack_ns,0.218662
gadulka_cse_eco1,synth_cells,47146
gadulka_cse_eco1,timed_endpoints,64042
gadulka_cse_eco1,wire_length_um,475239
gadulka_cse_eco1_g125,bench_drain_latency_cycles,0
gadulka_cse_eco1_g125,bench_sort_cycles,1231
gadulka_cse_eco1_g125,bench_sort_cycles_lattice_x_inner,965
gadulka_cse_eco1_g125,bench_sort_cycles_lattice_y_inner,965
gadulka_cse_eco1_g125,bench_sort_cycles_lattice_z_inner,965
gadulka_cse_eco1_g125,bench_sort_cycles_previous_sorted,965
gadulka_cse_eco1_g125,bench_sort_cycles_previous_sorted_random,1093
gadulka_cse_eco1_g125,bench_sort_cycles_random,1244
gadulka_cse_eco1_g125,cell_area_um2,8163.5
gadulka_cse_eco1_g125,core_area_um2,45083.2
gadulka_cse_eco1_g125,die_area_um2,45083.2
gadulka_cse_eco1_g125,excepted_endpoints,1336
gadulka_cse_eco1_g125,exceptions,13
gadulka_cse_eco1_g125,hold_slack_ns,0.00609
gadulka_cse_eco1_g125,max_delays_ns,2.7
gadulka_cse_eco1_g125,period_ns,0.8
gadulka_cse_eco1_g125,power_mw,89.5998
gadulka_cse_eco1_g125,setup_slack_ns,0.018663
gadulka_cse_eco1_g125,synth_cells,47146
gadulka_cse_eco1_g125,timed_endpoints,64042
gadulka_cse_eco1_g125,wire_length_um,475239
gadulka_cse_g125,bench_drain_latency_cycles,0
gadulka_cse_g125,bench_sort_cycles,1231
gadulka_cse_g125,bench_sort_cycles_lattice_x_inner,965
gadulka_cse_g125,bench_sort_cycles_lattice_y_inner,965
gadulka_cse_g125,bench_sort_cycles_lattice_z_inner,965
gadulka_cse_g125,bench_sort_cycles_previous_sorted,965
gadulka_cse_g125,bench_sort_cycles_previous_sorted_random,1093
gadulka_cse_g125,bench_sort_cycles_random,1244
gadulka_cse_g125,cell_area_um2,8279.34
gadulka_cse_g125,core_area_um2,45083.2
gadulka_cse_g125,die_area_um2,45083.2
gadulka_cse_g125,excepted_endpoints,1336
gadulka_cse_g125,exceptions,13
gadulka_cse_g125,hold_slack_ns,0.006258
gadulka_cse_g125,max_delays_ns,2.7
gadulka_cse_g125,period_ns,0.8
gadulka_cse_g125,power_mw,69.0678
gadulka_cse_g125,setup_slack_ns,0.00644
gadulka_cse_g125,synth_cells,47874
gadulka_cse_g125,timed_endpoints,64827
gadulka_cse_g125,wire_length_um,479761
gadulka_cse_r,bench_drain_latency_cycles,0
gadulka_cse_r,bench_sort_cycles,1231
gadulka_cse_r,bench_sort_cycles_lattice_x_inner,965
gadulka_cse_r,bench_sort_cycles_lattice_y_inner,965
gadulka_cse_r,bench_sort_cycles_lattice_z_inner,965
gadulka_cse_r,bench_sort_cycles_previous_sorted,965
gadulka_cse_r,bench_sort_cycles_previous_sorted_random,1093
gadulka_cse_r,bench_sort_cycles_random,1244
gadulka_cse_r,cell_area_um2,8302.45
gadulka_cse_r,core_area_um2,39147
gadulka_cse_r,die_area_um2,39147
gadulka_cse_r,excepted_endpoints,1336
gadulka_cse_r,exceptions,13
gadulka_cse_r,hold_slack_ns,0.004822
gadulka_cse_r,max_delays_ns,1.5
gadulka_cse_r,period_ns,1
gadulka_cse_r,power_mw,56.2394
gadulka_cse_r,setup_slack_ns,0.145861
gadulka_cse_r,synth_cells,47874
gadulka_cse_r,timed_endpoints,64827
gadulka_cse_r,wire_length_um,512198
gadulka_cse_r_g125,bench_drain_latency_cycles,0
gadulka_cse_r_g125,bench_sort_cycles,1231
gadulka_cse_r_g125,bench_sort_cycles_lattice_x_inner,965
gadulka_cse_r_g125,bench_sort_cycles_lattice_y_inner,965
gadulka_cse_r_g125,bench_sort_cycles_lattice_z_inner,965
gadulka_cse_r_g125,bench_sort_cycles_previous_sorted,965
gadulka_cse_r_g125,bench_sort_cycles_previous_sorted_random,1093
gadulka_cse_r_g125,bench_sort_cycles_random,1244
gadulka_cse_r_g125,cell_area_um2,8302.45
gadulka_cse_r_g125,core_area_um2,39147
gadulka_cse_r_g125,die_area_um2,39147
gadulka_cse_r_g125,excepted_endpoints,1336
gadulka_cse_r_g125,exceptions,13
gadulka_cse_r_g125,hold_slack_ns,0.004822
gadulka_cse_r_g125,max_delays_ns,2.7
gadulka_cse_r_g125,period_ns,0.8
gadulka_cse_r_g125,power_mw,69.7134
gadulka_cse_r_g125,setup_slack_ns,0.009601
gadulka_cse_r_g125,synth_cells,47874
gadulka_cse_r_g125,timed_endpoints,64827
gadulka_cse_r_g125,wire_length_um,512198
