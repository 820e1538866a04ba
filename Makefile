# wse_engine physical flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES := 8
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/wse_engine/$(FLOW_VARIANT)

# The platform sets its own list, so this one must come from the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE_CELLS)' \
	$(if $(VERILOG_FILES),VERILOG_FILES=$(VERILOG_FILES))

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: synth floorplan place cts route final eco views signoff stage-times timing ci-flow ci-gate check-floorplan broken check-floorplan-fails check-floorplan-outline-fails ci-gate-fails picture picture-routed picture-tree clean resume-signoff

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# Repair the last timing misses on the routed database, reroute the touched nets, and rebuild the final report and
# GDS in a variant of its own.
ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(WORK_HOME)/results/asap7/wse_engine/$(ECO_VARIANT)
ECO_HOLD_MARGIN ?= 10
# A clock leaf with a register clock pin over this slew at SS is split (flow/eco_leaf_split.tcl); SS slews are 1.04
# to 1.06 times TT on these pins, so 56 ps at SS keeps them under the 60 ps TT limit with about 3 ps to spare.
ECO_LEAF_SLEW ?= 56
ORFS_ECO := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

eco:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	ECO_INPUT=$(RESULTS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_LEAF_SLEW=$(ECO_LEAF_SLEW) $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=eco
	$(ORFS_ECO) do-6_report do-gds

# Write the hand-off views of the database that sign-off judges into $(VIEWS) (flow/views.tcl gives the parts). Each
# Liberty view is written in a run that loads its own corner only, and each mode's SDC in a run of its own. The views
# are checked as they are written, and the target fails if any is missing. The committed copies in views/ are made
# from these at release (Committed hand-off views). For a trial on another database, set VIEWS, VIEWS_ODB, VIEWS_SPEF,
# VIEWS_GDS and WORK_HOME, so that nothing is written into build/flow. An empty VIEWS_SPEF estimates the parasitics
# from the placement, which is not for hand-off, and an empty VIEWS_GDS leaves out the GDS.
VIEWS ?= $(CURDIR)/build/views
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_SPEF ?= $(RESULTS)/6_final.spef
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_RUN = VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) $(ORFS) run \
	RUN_SCRIPT=$(CURDIR)/flow/views.tcl
VIEWS_FILES := wse_engine.gds wse_engine.lef wse_engine_slow.lib wse_engine_fast.lib wse_engine.v wse_engine.spef \
	wse_engine.func.sdc wse_engine.shift.sdc

views:
	mkdir -p $(VIEWS)
	rm -f $(addprefix $(VIEWS)/,$(VIEWS_FILES)) $(VIEWS)/*.rejected $(VIEWS)/wse_engine.views.sdc
	@for input in $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_GDS); do \
	  test -f $$input || { echo "views: $$input is missing"; exit 1; }; \
	  [ $$input = $(VIEWS_ODB) ] || [ $$input -nt $(VIEWS_ODB) ] || { echo "views: $$input is older than $(VIEWS_ODB)"; exit 1; }; \
	done
	VIEWS_PART=slow $(VIEWS_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	VIEWS_PART=fast $(VIEWS_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	VIEWS_PART=func $(VIEWS_RUN) 'CORNERS=slow fast' RUN_LOG_NAME_STEM=views_func
	VIEWS_PART=shift $(VIEWS_RUN) 'CORNERS=slow fast' RUN_LOG_NAME_STEM=views_shift
	$(if $(VIEWS_SPEF),cp $(VIEWS_SPEF) $(VIEWS)/wse_engine.spef,@echo "views: TRIAL: no SPEF")
	$(if $(VIEWS_GDS),cp $(VIEWS_GDS) $(VIEWS)/wse_engine.gds,@echo "views: TRIAL: no GDS")
	@status=0; for view in $(VIEWS_FILES); do \
	  if test -s $(VIEWS)/$$view; then echo "views: $(VIEWS)/$$view"; \
	  else echo "views: $(VIEWS)/$$view is missing"; status=1; fi; \
	done; \
	echo "views: the committed copies (views/README.md) are made at release from $(VIEWS)/wse_engine.lef,"; \
	echo "views:   $(VIEWS)/wse_engine_slow.lib and $(VIEWS)/wse_engine_fast.lib"; \
	exit $$status

# Rebuild from the sources to GDS, repair the last timing misses by ECO, write the hand-off views, then run sign-off
# and the project's own checks on the ECO result. Every step after the flow runs even when an earlier one fails, and
# the target fails if any did.
signoff: clean
	rm -f $(STAGE_TIMES)
	$(MAKE) resume-signoff

# The first ECO pass repairs on the extraction of the routed database; the second repairs on the extraction of the
# first pass's result, since the nets that the first pass changes (the split clock leaves among them) have no
# extracted parasitics while it repairs. In run 22b one hold miss of 6.6 ps at SS was left on a scan input under a
# split leaf.
SIGNOFF_VARIANT := $(ECO_VARIANT)_eco
SIGNOFF_RESULTS := $(WORK_HOME)/results/asap7/wse_engine/$(SIGNOFF_VARIANT)

# Continue the same steps from the last stage that is up to date. Each step's start goes into $(STAGE_TIMES), which
# make stage-times reads.
STAGE_TIMES := $(WORK_HOME)/stage_times.txt
stamp = echo "$$(date -u +%Y-%m-%dT%H:%M:%SZ) $(1)" >> $(STAGE_TIMES)

resume-signoff:
	mkdir -p $(WORK_HOME)
	$(call stamp,flow to GDS)
	$(MAKE) final
	status=0; \
	$(call stamp,ECO); \
	$(MAKE) eco || status=1; \
	$(call stamp,ECO pass 2); \
	$(MAKE) eco FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	$(call stamp,views); \
	$(MAKE) views FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(call stamp,sign-off run); \
	signoff run signoff/wse_engine.toml -D variant=$(SIGNOFF_VARIANT) || status=1; \
	$(call stamp,own checks); \
	$(MAKE) fanout vt clocks CHECK_RESULTS=$(SIGNOFF_RESULTS) || status=1; \
	$(MAKE) scan-shift CHECK_INPUT=$(SIGNOFF_RESULTS)/6_final.odb || status=1; \
	$(MAKE) xprop utilisation check-faults unit-test || status=1; \
	$(call stamp,end); \
	exit $$status

stage-times:
	python3 scripts/stage_times.py $(WORK_HOME)

# Run through global placement and hold the result to the gate and to the floorplan targets.
ci-flow:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) ci-gate PLACED_ODB=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan PLACED_ODB=$(RESULTS)/3_3_place_gp.odb

timing:
	PLACED_ODB=$(RESULTS)/3_place.odb PLACED_SDC=$(CURDIR)/constraints/wse_engine.func.sdc \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

# The layout items are checked once, in the functional run.
ci-gate:
	MODE=func PLACED_ODB=$(or $(PLACED_ODB),$(RESULTS)/3_place.odb) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ci_gate.tcl RUN_LOG_NAME_STEM=ci_gate_func
	MODE=shift PLACED_ODB=$(or $(PLACED_ODB),$(RESULTS)/3_place.odb) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ci_gate.tcl RUN_LOG_NAME_STEM=ci_gate_shift

check-floorplan:
	DESIGN_HOME=$(CURDIR) PLACED_ODB=$(or $(PLACED_ODB),$(RESULTS)/3_place.odb) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Break a copy of the globally placed design and of the constraints, then expect both checks to reject it.
BROKEN := $(WORK_HOME)/broken

broken:
	mkdir -p $(BROKEN)
	DESIGN_HOME=$(CURDIR) BROKEN_INPUT=$(RESULTS)/3_3_place_gp.odb BROKEN_OUTPUT=$(BROKEN)/3_place.odb \
	  BROKEN_CONSTRAINTS=$(BROKEN)/constraints $(OPENROAD) scripts/break_layout.tcl

check-floorplan-fails: broken
	if DESIGN_HOME=$(CURDIR) PLACED_ODB=$(BROKEN)/3_place.odb FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-fails: the broken floorplan passed"; exit 1; \
	else \
	  echo "check-floorplan-fails: the broken floorplan was rejected as expected"; \
	fi

# Give a copy of the globally placed design release 1.1's die, 242.352 x 151.470 um: 1.6 to 1 and inside the frozen
# area, but wider than the frozen outline. The check must pass the ratio and fail the outline item.
OUTLINE_WIDE_DIE := 242.352 151.470

check-floorplan-outline-fails:
	mkdir -p $(BROKEN)
	OUTLINE_INPUT=$(RESULTS)/3_3_place_gp.odb OUTLINE_OUTPUT=$(BROKEN)/3_place_wide.odb \
	  OUTLINE_DIE='$(OUTLINE_WIDE_DIE)' $(OPENROAD) scripts/outline_die.tcl
	DESIGN_HOME=$(CURDIR) PLACED_ODB=$(BROKEN)/3_place_wide.odb FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BROKEN)/check_floorplan_wide.log 2>&1; \
	  status=$$?; cat $(BROKEN)/check_floorplan_wide.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-outline-fails: the wide die passed"; exit 1; fi; \
	  grep -q '^check_floorplan: PASS aspect ' $(BROKEN)/check_floorplan_wide.log || \
	    { echo "check-floorplan-outline-fails: no passing aspect item on the wide die"; exit 1; }; \
	  grep -q '^check_floorplan: FAIL outline ' $(BROKEN)/check_floorplan_wide.log || \
	    { echo "check-floorplan-outline-fails: no failing outline item on the wide die"; exit 1; }; \
	  echo "check-floorplan-outline-fails: the wide die passed the ratio and was rejected on the outline, as expected"

ci-gate-fails: broken
	if MODE=func PLACED_ODB=$(BROKEN)/3_place.odb CONSTRAINTS=$(BROKEN)/constraints \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ci_gate.tcl RUN_LOG_NAME_STEM=ci_gate_broken; then \
	  echo "ci-gate-fails: the broken design passed"; exit 1; \
	else \
	  echo "ci-gate-fails: the broken design was rejected as expected"; \
	fi

# The viewer needs a display, so it runs under a virtual X server. Eight colours keep the picture small.
PICTURE_STEM ?= wse_engine_placed

picture:
	PLACED_ODB=$(or $(PLACED_ODB),$(RESULTS)/3_place.odb) PICTURE=$(WORK_HOME)/$(PICTURE_STEM)_full.png \
	  xvfb-run -a openroad -no_init -no_splash -gui scripts/layout_picture.tcl
	convert $(WORK_HOME)/$(PICTURE_STEM)_full.png -colors 8 $(WORK_HOME)/$(PICTURE_STEM).png

picture-routed:
	mkdir -p $(WORK_HOME)
	ROUTED_ODB=$(or $(ROUTED_ODB),$(RESULTS)/6_final.odb) PICTURE=$(WORK_HOME)/wse_engine_routed_full.png \
	  xvfb-run -a openroad -no_init -no_splash -gui scripts/routed_picture.tcl
	convert $(WORK_HOME)/wse_engine_routed_full.png -colors 16 $(WORK_HOME)/wse_engine_routed.png

# The core_clk tree coloured by level, with its legend beside it (scripts/tree_picture.tcl). The viewer draws the
# highlighted cells at half strength over black, so convert doubles the brightness and maps every pixel to the
# nearest of these colours before -colors 16: black, white, two greys, the viewer's eight highlight colours, and
# olive, teal, maroon and navy, which take the edge pixels of yellow, cyan, red and blue cells.
TREE_PALETTE := xc:black xc:white 'xc:rgb(160,160,164)' 'xc:rgb(80,80,82)' 'xc:rgb(0,255,0)' 'xc:rgb(255,255,0)' \
	'xc:rgb(0,255,255)' 'xc:rgb(255,0,255)' 'xc:rgb(255,0,0)' 'xc:rgb(0,128,0)' 'xc:rgb(128,0,128)' \
	'xc:rgb(0,0,255)' 'xc:rgb(128,128,0)' 'xc:rgb(0,128,128)' 'xc:rgb(128,0,0)' 'xc:rgb(0,0,128)'

picture-tree:
	mkdir -p $(WORK_HOME)
	TREE_ODB=$(or $(TREE_ODB),$(RESULTS)/6_final.odb) PICTURE=$(WORK_HOME)/wse_engine_tree_full.png \
	  xvfb-run -a openroad -no_init -no_splash -gui -threads 2 scripts/tree_picture.tcl \
	  > $(WORK_HOME)/wse_engine_tree.log; status=$$?; cat $(WORK_HOME)/wse_engine_tree.log; exit $$status
	sed -n 's/^legend: //p' $(WORK_HOME)/wse_engine_tree.log > $(WORK_HOME)/wse_engine_tree.txt
	convert \( $(TREE_PALETTE) +append -write mpr:palette +delete \) $(WORK_HOME)/wse_engine_tree_full.png \
	  -level 0%,50% +dither -remap mpr:palette -colors 16 $(WORK_HOME)/wse_engine_tree.png

clean:
	rm -rf $(WORK_HOME)/results/asap7/wse_engine/$(FLOW_VARIANT) $(WORK_HOME)/logs/asap7/wse_engine/$(FLOW_VARIANT) \
	  $(WORK_HOME)/objects/asap7/wse_engine/$(FLOW_VARIANT) $(WORK_HOME)/reports/asap7/wse_engine/$(FLOW_VARIANT)
	rm -rf $(ECO_RESULTS) $(WORK_HOME)/logs/asap7/wse_engine/$(ECO_VARIANT) \
	  $(WORK_HOME)/objects/asap7/wse_engine/$(ECO_VARIANT) $(WORK_HOME)/reports/asap7/wse_engine/$(ECO_VARIANT)
	rm -rf $(SIGNOFF_RESULTS) $(WORK_HOME)/logs/asap7/wse_engine/$(SIGNOFF_VARIANT) \
	  $(WORK_HOME)/objects/asap7/wse_engine/$(SIGNOFF_VARIANT) $(WORK_HOME)/reports/asap7/wse_engine/$(SIGNOFF_VARIANT)

include scripts/checks.mk
include tests/tests.mk
