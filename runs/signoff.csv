name,figure,value
wse_engine,bench_updates_per_cycle,2.4375
wse_engine,cell_area_um2,10560.1
wse_engine,core_area_um2,34771.2
wse_engine,die_area_um2,36447.8
wse_engine,excepted_endpoints,0
wse_engine,exceptions,2
wse_engine,hold_slack_ns,0.010016
wse_engine,period_ns,0.833
wse_engine,power_mw,88.625
wse_engine,setup_slack_ns,0.025718
wse_engine,synth_cells,56580
wse_engine,timed_endpoints,59938
wse_engine,wire_length_um,365338
