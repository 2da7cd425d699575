name,figure,value
icd_engine,bench_sv_cycles,28904
icd_engine,bench_update_latency,34
icd_engine,cell_area_um2,10937.8
icd_engine,core_area_um2,35869.1
icd_engine,die_area_um2,39415
icd_engine,excepted_endpoints,0
icd_engine,exceptions,2
icd_engine,hold_slack_ns,0.003418
icd_engine,period_ns,1
icd_engine,power_mw,84.4251
icd_engine,setup_slack_ns,0.013648
icd_engine,synth_cells,82195
icd_engine,timed_endpoints,33226
icd_engine,wire_length_um,534349
