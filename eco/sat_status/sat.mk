# Release 1.2: per-stage saturation flags in STATUS, made as an ECO on release 1.1's routed database
#
# Release 1.1's RTL, bench, model, test data and flow scripts stay as they are, so that make still rebuilds its
# database. Every change of a source is a patch in eco/sat_status/, applied here to a copy in $(SAT_SRC).

SAT_DIR := eco/sat_status
SAT_BUILD := build/eco/sat_status
SAT_SRC := $(SAT_BUILD)/src
SAT_PATCHES := $(sort $(wildcard $(SAT_DIR)/*.patch))

.PHONY: eco-sat-src

# Copy the sources and apply the patches without fuzz, so that a patch that no longer fits the frozen sources fails
eco-sat-src:
	rm -rf $(SAT_SRC)
	mkdir -p $(SAT_SRC)
	cp -r rtl model tb tests sim $(SAT_SRC)/
	@for patch in $(SAT_PATCHES); do \
	  echo "eco-sat-src: $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(SAT_SRC) < $$patch || exit 1; \
	done

# Release 1.2 flow variant, built from release 1.1's signed-off database
SAT_VARIANT := base_eco_sat
SAT_START := $(WORK_HOME)/results/asap7/wse_engine/base_eco
SAT_RESULTS := $(WORK_HOME)/results/asap7/wse_engine/$(SAT_VARIANT)
SAT_ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(SAT_VARIANT) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

.PHONY: eco-sat-synth eco-sat eco-sat-views eco-sat-picture

# Synthesise the patched copy with the flow's own settings. The quotes keep the file list in one word for the ORFS
# macro, which passes VERILOG_FILES on unquoted.
eco-sat-synth: eco-sat-src
	$(MAKE) synth FLOW_VARIANT=$(SAT_VARIANT) "VERILOG_FILES='$$(echo $(CURDIR)/$(SAT_SRC)/rtl/*.sv)'"
	@echo "eco-sat-synth: $(SAT_RESULTS)/1_2_yosys.v"

# Copy the changed registers' fan-in cones from the patched netlist into release 1.1's routed database, then rebuild
# the final report and GDS of the variant. The netlists go to JSON for cone_patch.py, which reuses every start net
# that it proves equal to a net of the new cones, and proves any unchanged register whose cone reads other registers
# than before, both with the cells' Liberty functions. The start netlist is the routed database's own, so that each
# reused net is there by name. The SRAM's Liberty is read for its pins only, since Yosys reads its buses in -lib mode
# alone.
SAT_CELL_LIBERTY := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*)
SAT_LIBERTY := $(SAT_CELL_LIBERTY) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

eco-sat:
	test -f $(SAT_START)/6_final.odb
	test -f $(SAT_START)/6_final.v
	test -f $(SAT_RESULTS)/1_2_yosys.v
	mkdir -p $(SAT_BUILD)
	yosys -q -p "read_liberty -lib $(SAT_LIBERTY); read_verilog $(SAT_START)/6_final.v; write_json $(SAT_BUILD)/start.json"
	yosys -q -p "read_liberty -lib $(SAT_LIBERTY); read_verilog $(SAT_RESULTS)/1_2_yosys.v; \
	  write_json $(SAT_BUILD)/patched.json"
	python3 $(SAT_DIR)/cone_patch.py $(SAT_BUILD)/start.json $(SAT_BUILD)/patched.json $(SAT_BUILD)/cone.tcl \
	  $(SAT_CELL_LIBERTY)
	ECO_INPUT=$(SAT_START) ECO_CONE=$(CURDIR)/$(SAT_BUILD)/cone.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(SAT_ORFS) run RUN_SCRIPT=$(CURDIR)/$(SAT_DIR)/eco_sat.tcl RUN_LOG_NAME_STEM=eco_sat
	$(SAT_ORFS) do-6_report do-gds

# Hand-off views of the ECO database
eco-sat-views:
	$(MAKE) views FLOW_VARIANT=$(SAT_VARIANT) VIEWS=$(CURDIR)/$(SAT_BUILD)/views

# The die with the new cells, the new nets and the rerouted start nets highlighted
eco-sat-picture:
	mkdir -p $(SAT_BUILD)
	ROUTED_ODB=$(SAT_RESULTS)/6_final.odb CHANGES=$(WORK_HOME)/reports/asap7/wse_engine/$(SAT_VARIANT)/eco_sat_changes.txt \
	  PICTURE=$(CURDIR)/$(SAT_BUILD)/eco_sat_full.png \
	  xvfb-run -a openroad -no_init -no_splash -gui $(SAT_DIR)/eco_picture.tcl
	convert $(SAT_BUILD)/eco_sat_full.png -colors 16 $(SAT_BUILD)/eco_sat.png
	@echo "eco-sat-picture: $(SAT_BUILD)/eco_sat.png"

.PHONY: eco-sat-drc-draws eco-sat-drc-coverage

# Further draws of the sign-off DRC windows on the ECO layout, one --out each, since a run empties its folder
SAT_DRC_SEEDS ?= 2 3 4 5
SAT_DRC_DRAWS := build/signoff/wse_engine_sat $(foreach seed,$(SAT_DRC_SEEDS),build/signoff/sat_drc_seed$(seed))

eco-sat-drc-draws:
	@for seed in $(SAT_DRC_SEEDS); do \
	  signoff run $(SAT_CONFIG) --only drc --seed $$seed --out build/signoff/sat_drc_seed$$seed || exit 1; \
	done

# Show which windows that hold the ECO's new cells, new nets and rerouted nets a passing draw has judged. The first
# draw is the one of the last full sign-off run of the configuration.
eco-sat-drc-coverage:
	ROUTED_ODB=$(SAT_RESULTS)/6_final.odb CHANGES=$(WORK_HOME)/reports/asap7/wse_engine/$(SAT_VARIANT)/eco_sat_changes.txt \
	  OBJECTS=$(CURDIR)/$(SAT_BUILD)/drc_objects.tsv $(OPENROAD) $(SAT_DIR)/drc_objects.tcl
	$(or $(PYTHON_EXE),python3) $(SAT_DIR)/drc_coverage.py $(SAT_RESULTS)/6_final.gds $(SAT_BUILD)/drc_objects.tsv $(SAT_DRC_DRAWS)
