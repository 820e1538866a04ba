# Project checks

CHECK_RESULTS ?= build/flow/results/asap7/wse_engine/base
CHECK_INPUT ?=
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 2
CHECK_ENV = CHECK_RESULTS=$(CHECK_RESULTS) CHECK_INPUT=$(CHECK_INPUT)

.PHONY: xprop xprop-rtl xprop-netlist fanout vt clocks utilisation scan-shift check-faults

xprop: xprop-rtl xprop-netlist

xprop-rtl:
	scripts/xprop/run.sh rtl

xprop-netlist:
	scripts/xprop/run.sh netlist $(or $(CHECK_INPUT),$(CHECK_RESULTS)/1_2_yosys.v)

# Each check takes the latest flow result it can judge, or CHECK_INPUT.
fanout:
	$(CHECK_ENV) $(CHECK_OPENROAD) scripts/check_fanout.tcl

vt:
	$(CHECK_ENV) $(CHECK_OPENROAD) scripts/check_vt.tcl

clocks:
	$(CHECK_ENV) $(CHECK_OPENROAD) scripts/check_clocks.tcl

utilisation:
	$(CHECK_ENV) $(CHECK_OPENROAD) scripts/check_utilisation.tcl

scan-shift:
	python3 scripts/scan_shift/run.py $(CHECK_INPUT)

check-faults:
	tests/checks/run_faults.sh
