# Register storage test: tests/regs/wse_regs_tb.sv on the RTL of wse_engine (design.json's files), Verilator

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/rtl_regs
RTL     := $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))"))
SOURCES := $(RTL) $(ROOT)/sim/fakeram7_64x256.sv $(ROOT)/sim/ICGx1_ASAP7_75t_L.sv
BENCH   := wse_regs_tb.sv
VFLAGS  := --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique \
           --top-module wse_regs_tb
# Random start of every flop and memory; the bench judges no output before the reset has acted
RUNARGS := +verilator+rand+reset+2 +verilator+seed+7 +period_ns=0.833
SEEDS   := 1 2

.PHONY: test clean

$(BUILD)/tb: $(SOURCES) $(BENCH)
	@mkdir -p $(BUILD)
	@echo "regs: building"
	verilator $(VFLAGS) $(SOURCES) $(BENCH) -Mdir $(BUILD)/obj -o ../tb > $(BUILD)/build.log 2>&1 || { tail -20 $(BUILD)/build.log; exit 1; }

# Each run must end with BENCH PASS as its last line
test: $(BUILD)/tb
	@for seed in $(SEEDS); do \
	  $(BUILD)/tb $(RUNARGS) +seed=$$seed > $(BUILD)/seed$$seed.log 2>&1; \
	  grep -E '^(ERROR|wse_regs_tb:)' $(BUILD)/seed$$seed.log | head -20; \
	  test "$$(grep -E '^BENCH (PASS|FAIL)$$' $(BUILD)/seed$$seed.log | tail -1)" = "BENCH PASS" && \
	    ! grep -q '^BENCH FAIL$$' $(BUILD)/seed$$seed.log || { echo "regs: seed $$seed FAILED"; exit 1; }; \
	done
	@echo "regs: passed"

clean:
	rm -rf $(BUILD)
