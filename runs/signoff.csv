name,figure,value
icd_engine,bench_sv_cycles,28904
icd_engine,bench_update_latency,34
icd_engine,cell_area_um2,10747.7
icd_engine,core_area_um2,35869.1
icd_engine,die_area_um2,39415
icd_engine,excepted_endpoints,0
icd_engine,exceptions,2
icd_engine,hold_slack_ns,0.00826
icd_engine,period_ns,1
icd_engine,power_mw,85.7652
icd_engine,setup_slack_ns,0.030688
icd_engine,synth_cells,82977
icd_engine,timed_endpoints,33930
icd_engine,wire_length_um,547687
icd_engine_leakage,bench_sv_cycles,28904
icd_engine_leakage,bench_update_latency,34
icd_engine_leakage,cell_area_um2,10747.7
icd_engine_leakage,core_area_um2,35869.1
icd_engine_leakage,die_area_um2,39415
icd_engine_leakage,excepted_endpoints,0
icd_engine_leakage,exceptions,2
icd_engine_leakage,hold_slack_ns,0.00826
icd_engine_leakage,period_ns,1
icd_engine_leakage,power_mw,85.0115
icd_engine_leakage,setup_slack_ns,0.03013
icd_engine_leakage,synth_cells,82977
icd_engine_leakage,timed_endpoints,33930
icd_engine_leakage,wire_length_um,547687
