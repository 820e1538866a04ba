# Project checks

CHECK_RESULTS ?= build/flow/results/asap7/wse_engine/base
CHECK_INPUT ?=
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 2
CHECK_ENV = CHECK_RESULTS=$(CHECK_RESULTS) CHECK_INPUT=$(CHECK_INPUT)

# The power split takes the sign-off command's per-instance power and the database it judged. The Liberty list,
# SPEF and activity file come from power.tcl beside the table.
POWER_ODB ?= build/signoff/wse_engine/layout/final.odb
POWER_TABLE ?= build/signoff/wse_engine/power/instances.tsv
POWER_OUT ?= build/power_split
POWER_SRAM_MW ?= 3.5

.PHONY: xprop xprop-rtl xprop-netlist fanout vt clocks utilisation scan-shift check-faults power-split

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

# Split the power on the bench workload into groups: clock tree by level and cell, gates, registers, SRAMs, delay
# cells, combinational cells and leakage by threshold voltage (split.rst and split.tsv in POWER_OUT).
power-split:
	POWER_ODB=$(POWER_ODB) POWER_TABLE=$(POWER_TABLE) POWER_OUT=$(POWER_OUT) $(CHECK_OPENROAD) scripts/power_split.tcl
	python3 scripts/power_split.py --sram-mw $(POWER_SRAM_MW) $(POWER_TABLE) $(POWER_OUT)
