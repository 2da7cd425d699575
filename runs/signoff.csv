name,figure,value
icd_engine,bench_sv_cycles,37286
icd_engine,bench_update_latency,36
icd_engine,cell_area_um2,7935.73
icd_engine,core_area_um2,30830.3
icd_engine,die_area_um2,34152.2
icd_engine,excepted_endpoints,0
icd_engine,exceptions,2
icd_engine,hold_slack_ns,0.007581
icd_engine,period_ns,1
icd_engine,power_mw,79.5797
icd_engine,setup_slack_ns,0.023638
icd_engine,synth_cells,59871
icd_engine,timed_endpoints,27378
icd_engine,wire_length_um,465751
icd_engine_leakage,bench_sv_cycles,37286
icd_engine_leakage,bench_update_latency,36
icd_engine_leakage,cell_area_um2,7935.73
icd_engine_leakage,core_area_um2,30830.3
icd_engine_leakage,die_area_um2,34152.2
icd_engine_leakage,excepted_endpoints,0
icd_engine_leakage,exceptions,2
icd_engine_leakage,hold_slack_ns,0.011878
icd_engine_leakage,period_ns,1
icd_engine_leakage,power_mw,78.8275
icd_engine_leakage,setup_slack_ns,0.024585
icd_engine_leakage,synth_cells,59871
icd_engine_leakage,timed_endpoints,27378
icd_engine_leakage,wire_length_um,465751
