# wse_engine flow constraints

source $::env(DESIGN_HOME)/constraints/wse_engine.func.sdc

# Free scan_en in the flow, so that the shift paths into SI also get hold repair. Its setup never counts in either
# mode, where it is a constant, so a small delay keeps the repair from working on its tree.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_arrival -max 100 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
