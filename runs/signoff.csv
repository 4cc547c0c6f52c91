name,figure,value
imc_bnk,bench_conflict_truncations,0
imc_bnk,bench_cycles,24744
imc_bnk,bench_egr_read_latency,5
imc_bnk,bench_hdr_stages,6
imc_bnk,bench_orig_cells_per_kcycle,3000
imc_bnk,cell_area_um2,5757.61
imc_bnk,core_area_um2,34525.4
imc_bnk,die_area_um2,35389.5
imc_bnk,excepted_endpoints,0
imc_bnk,exceptions,4
imc_bnk,hold_slack_ns,-0.033886
imc_bnk,period_ns,0.943
imc_bnk,power_mw,167.019
imc_bnk,setup_slack_ns,-0.243806
imc_bnk,synth_cells,25587
imc_bnk,timed_endpoints,30606
imc_bnk,wire_length_um,760056
