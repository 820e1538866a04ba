# Tests and continuous integration

SIGNOFF_CONFIG := signoff/wse_engine.toml
SIGNOFF_JOBS ?= 4
RESULTS_BASE := build/flow/results/asap7/wse_engine/base

.PHONY: test model-test unit-test bench signoff-function early ci ci-function ci-layout ci-gate-placed \
  check-floorplan-placed latency-table

# Test the reference model, the SRAM model and one stage alone
model-test:
	python3 -m pytest -q tests/model

unit-test:
	$(MAKE) -C tests/sram_model all
	$(MAKE) -C tests/stage test mutant
	$(MAKE) -C tests/regs test

test: model-test unit-test

# Measure the cascade latency at every ACTIVE_S with STAGES = 2, 3 and 4 on the RTL, and hold it to the
# specification's table (about four minutes, three simulator processes; not part of CI)
LATENCY_BUILD ?= build/latency

latency-table:
	python3 scripts/latency_table.py --build $(LATENCY_BUILD) --stages 2 3 4 --jobs 3

# Run the bench, coverage and mutants under the sign-off command
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_JOBS) --out build/signoff/function

# Hold the placed database to the constraints and taps
early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_BASE)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

ci-function: test
	$(MAKE) signoff-function
	$(MAKE) check-faults xprop-rtl

# After global placement the layout checks read the database side by side.
ci-layout:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) -j 4 --output-sync=target ci-gate-placed early check-floorplan-placed check-floorplan-fails \
	  check-floorplan-outline-fails ci-gate-fails

ci-gate-placed:
	$(MAKE) ci-gate PLACED_ODB=$(RESULTS)/3_3_place_gp.odb

check-floorplan-placed:
	$(MAKE) check-floorplan PLACED_ODB=$(RESULTS)/3_3_place_gp.odb

# Run the function checks beside the flow, since they share no files
ci:
	$(MAKE) ci-function > build/ci_function.log 2>&1 & function_pid=$$!; \
	$(MAKE) ci-layout; layout_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	cat build/ci_function.log; \
	echo "ci: function checks exit $$function_status, layout checks exit $$layout_status"; \
	failed=$$(( (function_status != 0) + (layout_status != 0) )); \
	echo "ci: $$(( 2 - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
