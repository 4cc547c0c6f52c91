name,figure,value
imc_bnk,bench_conflict_truncations,0
imc_bnk,bench_copy_cells_missing,0
imc_bnk,bench_cycles,24744
imc_bnk,bench_egr_read_latency,5
imc_bnk,bench_hdr_stages,6
imc_bnk,bench_orig_cells_per_kcycle,3000
imc_bnk,cell_area_um2,5717.26
imc_bnk,core_area_um2,34525.4
imc_bnk,die_area_um2,35389.5
imc_bnk,excepted_endpoints,0
imc_bnk,exceptions,3
imc_bnk,hold_slack_ns,-0.000587
imc_bnk,period_ns,0.943
imc_bnk,power_mw,167.828
imc_bnk,setup_slack_ns,-0.034042
imc_bnk,synth_cells,26710
imc_bnk,timed_endpoints,37150
imc_bnk,wire_length_um,831051
imc_sch,bench_conflict_truncations,0
imc_sch,bench_copy_cells_missing,0
imc_sch,bench_cycles,24744
imc_sch,bench_egr_read_latency,5
imc_sch,bench_hdr_stages,6
imc_sch,bench_orig_cells_per_kcycle,3000
imc_sch,cell_area_um2,7489.19
imc_sch,core_area_um2,12556.1
imc_sch,die_area_um2,13102.4
imc_sch,excepted_endpoints,0
imc_sch,exceptions,4
imc_sch,hold_slack_ns,-0.00141
imc_sch,period_ns,0.943
imc_sch,power_mw,27.6799
imc_sch,setup_slack_ns,-0.096628
imc_sch,synth_cells,45391
imc_sch,timed_endpoints,35910
imc_sch,wire_length_um,633928
imc_top,bench_conflict_truncations,0
imc_top,bench_copy_cells_missing,0
imc_top,bench_cycles,24744
imc_top,bench_egr_read_latency,5
imc_top,bench_hdr_stages,6
imc_top,bench_orig_cells_per_kcycle,3000
imc_top,cell_area_um2,6627.12
imc_top,core_area_um2,203598
imc_top,die_area_um2,205583
imc_top,excepted_endpoints,446
imc_top,exceptions,17
imc_top,hold_slack_ns,-0.02363
imc_top,max_delays_ns,14.943
imc_top,period_ns,0.943
imc_top,power_mw,722.921
imc_top,setup_slack_ns,-0.09227
imc_top,synth_cells,30964
imc_top,timed_endpoints,47137
imc_top,wire_length_um,483566
