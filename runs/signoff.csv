name,figure,value
gadulka_cse,bench_drain_latency_cycles,0
gadulka_cse,bench_sort_cycles,1230
gadulka_cse,bench_sort_cycles_lattice_x_inner,964
gadulka_cse,bench_sort_cycles_lattice_y_inner,964
gadulka_cse,bench_sort_cycles_lattice_z_inner,964
gadulka_cse,bench_sort_cycles_previous_sorted,964
gadulka_cse,bench_sort_cycles_previous_sorted_random,1092
gadulka_cse,bench_sort_cycles_random,1243
gadulka_cse,cell_area_um2,7827.65
gadulka_cse,core_area_um2,44397.8
gadulka_cse,die_area_um2,44397.8
gadulka_cse,excepted_endpoints,1336
gadulka_cse,exceptions,13
gadulka_cse,hold_slack_ns,0.007019
gadulka_cse,max_delays_ns,1.5
gadulka_cse,period_ns,1
gadulka_cse,power_mw,71.3363
gadulka_cse,setup_slack_ns,0.056569
gadulka_cse,synth_cells,45550
gadulka_cse,timed_endpoints,62465
gadulka_cse,wire_length_um,472402
