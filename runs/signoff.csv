name,figure,value
icd_engine,bench_sv_cycles,28904
icd_engine,bench_update_latency,34
icd_engine,cell_area_um2,10623.9
icd_engine,core_area_um2,35869.1
icd_engine,die_area_um2,39415
icd_engine,excepted_endpoints,0
icd_engine,exceptions,2
icd_engine,hold_slack_ns,0.00942
icd_engine,period_ns,1
icd_engine,power_mw,85.1774
icd_engine,setup_slack_ns,0.003156
icd_engine,synth_cells,82195
icd_engine,timed_endpoints,33226
icd_engine,wire_length_um,530325
icd_engine_leakage,bench_sv_cycles,28904
icd_engine_leakage,bench_update_latency,34
icd_engine_leakage,cell_area_um2,10623.9
icd_engine_leakage,core_area_um2,35869.1
icd_engine_leakage,die_area_um2,39415
icd_engine_leakage,excepted_endpoints,0
icd_engine_leakage,exceptions,2
icd_engine_leakage,hold_slack_ns,0.010261
icd_engine_leakage,period_ns,1
icd_engine_leakage,power_mw,84.242
icd_engine_leakage,setup_slack_ns,0.003331
icd_engine_leakage,synth_cells,82195
icd_engine_leakage,timed_endpoints,33226
icd_engine_leakage,wire_length_um,530325
