# Release 1.2 steps of make signoff, its own checks and its CI checks

SAT_CONFIG := signoff/wse_engine_sat.toml
SAT_STAGE_TIMES := $(WORK_HOME)/stage_times_sat.txt
sat_stamp = echo "$$(date -u +%Y-%m-%dT%H:%M:%SZ) $(1)" >> $(SAT_STAGE_TIMES)

.PHONY: eco-sat-signoff eco-sat-checks eco-sat-clean sat-function

# Patch a copy of the sources, synthesise it, run the ECO on release 1.1's database, write the views and run
# sign-off on the result. Every step runs even when an earlier one fails.
eco-sat-signoff:
	mkdir -p $(WORK_HOME)
	status=0; \
	$(call sat_stamp,release 1.2 sources and synthesis); \
	$(MAKE) eco-sat-src || status=1; \
	$(MAKE) eco-sat-synth || status=1; \
	$(call sat_stamp,release 1.2 ECO); \
	$(MAKE) eco-sat || status=1; \
	$(call sat_stamp,release 1.2 views); \
	$(MAKE) eco-sat-views || status=1; \
	$(call sat_stamp,release 1.2 sign-off run); \
	signoff run $(SAT_CONFIG) || status=1; \
	$(call sat_stamp,release 1.2 end); \
	exit $$status

# The own checks of release 1.1, on the ECO database and its final netlist
eco-sat-checks:
	status=0; \
	$(MAKE) fanout vt clocks CHECK_RESULTS=$(SAT_RESULTS) || status=1; \
	$(MAKE) scan-shift CHECK_INPUT=$(SAT_RESULTS)/6_final.odb || status=1; \
	$(MAKE) xprop-netlist CHECK_INPUT=$(SAT_RESULTS)/6_final.v || status=1; \
	exit $$status

eco-sat-clean:
	rm -rf $(SAT_RESULTS) $(WORK_HOME)/logs/asap7/wse_engine/$(SAT_VARIANT) \
	  $(WORK_HOME)/objects/asap7/wse_engine/$(SAT_VARIANT) $(WORK_HOME)/reports/asap7/wse_engine/$(SAT_VARIANT) \
	  build/eco/sat_status

# The function checks of the release 1.2 configuration, on the patched copy
sat-function: eco-sat-src
	signoff run $(SAT_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_JOBS) \
	  --out build/signoff/sat_function
