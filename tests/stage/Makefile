# Stage unit test

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/rtl_stage/stage
UNITS   := stage rowbuf_ctrl window arith product_shifter booth_multiplier booth_encoder carry_save_tree gated_register clock_gate sram_64x256
RTL     := $(foreach unit,$(UNITS),$(ROOT)/rtl/wse_$(unit).sv)
SOURCES := $(RTL) $(ROOT)/sim/fakeram7_64x256.sv $(ROOT)/sim/ICGx1_ASAP7_75t_L.sv
BENCH   := tb_wse_stage.sv
VFLAGS  := --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique --top-module tb_wse_stage
RUNARGS := +verilator+rand+reset+2 +verilator+seed+7
SUMMARY := '^[0-9]+ passed, 0 failed$$'

.PHONY: all test long mutant icarus clean

all: test long mutant icarus

# Build one bench per stage position; INDEX 3 has the largest start lag
$(BUILD)/index%/tb: $(SOURCES) $(BENCH)
	@mkdir -p $(BUILD)
	@echo "stage: building INDEX=$*"
	verilator $(VFLAGS) -GINDEX=$* $(SOURCES) $(BENCH) -Mdir $(BUILD)/index$* -o tb > $(BUILD)/build_index$*.log 2>&1 || { tail -20 $(BUILD)/build_index$*.log; exit 1; }

# Run every stage position of the three-stage engine, and INDEX 3 of a four-stage one
INDICES := 0 1 2 3

test: $(foreach index,$(INDICES),$(BUILD)/index$(index)/tb)
	@for index in $(INDICES); do \
	  $(BUILD)/index$$index/tb $(RUNARGS) | tee $(BUILD)/index$$index.log; \
	  grep -Eq $(SUMMARY) $(BUILD)/index$$index.log || { echo "stage: INDEX=$$index FAILED"; exit 1; }; \
	done
	@echo "stage: passed"

# Adds one full 65535-row tile for the bottom-edge masks (about two minutes)
long: $(BUILD)/index0/tb
	$(BUILD)/index0/tb $(RUNARGS) +long | tee $(BUILD)/long.log
	@grep -Eq $(SUMMARY) $(BUILD)/long.log || { echo "stage: long run FAILED"; exit 1; }
	@echo "stage: long run passed"

# Run the bench on a copy without the upper row mask; it must report failures
mutant:
	@mkdir -p $(BUILD)/mutant/rtl
	cp $(SOURCES) $(BUILD)/mutant/rtl/
	sed -i 's/assign up_mask\[d\]   = row <= NEAREST;/assign up_mask[d]   = 1'"'"'b0;/' $(BUILD)/mutant/rtl/wse_window.sv
	@! cmp -s $(ROOT)/rtl/wse_window.sv $(BUILD)/mutant/rtl/wse_window.sv || { echo "stage: mutant patch did not apply"; exit 1; }
	verilator $(VFLAGS) $(BUILD)/mutant/rtl/*.sv $(BENCH) -Mdir $(BUILD)/mutant/obj -o tb > $(BUILD)/mutant/build.log 2>&1 || { tail -20 $(BUILD)/mutant/build.log; exit 1; }
	$(BUILD)/mutant/obj/tb $(RUNARGS) > $(BUILD)/mutant.log
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(BUILD)/mutant.log || { echo "stage: mutant was not caught"; exit 1; }
	@echo "stage: mutant caught as expected ($$(grep -Eo '[0-9]+ failed$$' $(BUILD)/mutant.log | tail -1) checks)"

# Four-state run under Icarus, where unknown data on a checked point counts as a failure (about a minute)
icarus:
	@mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/icarus.vvp -s tb_wse_stage $(SOURCES) $(BENCH)
	vvp -n $(BUILD)/icarus.vvp | tee $(BUILD)/icarus.log
	@grep -Eq $(SUMMARY) $(BUILD)/icarus.log || { echo "stage: Icarus run FAILED"; exit 1; }
	@echo "stage: Icarus run passed"

clean:
	rm -rf $(BUILD)/index* $(BUILD)/mutant* $(BUILD)/*.log $(BUILD)/icarus.vvp
