name,figure,value
wse_engine,bench_updates_per_cycle,2.4375
wse_engine,cell_area_um2,10507.7
wse_engine,core_area_um2,35026.4
wse_engine,die_area_um2,36709.1
wse_engine,excepted_endpoints,0
wse_engine,exceptions,2
wse_engine,hold_slack_ns,0.0087
wse_engine,period_ns,0.833
wse_engine,power_mw,88.13
wse_engine,setup_slack_ns,0.034115
wse_engine,synth_cells,56580
wse_engine,timed_endpoints,59938
wse_engine,wire_length_um,359523
