# SRAM model unit test (four-state, Icarus)

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/rtl_stage/sram_model
MODEL := $(ROOT)/sim/fakeram7_64x256.sv

.PHONY: all test or-model-fails clean

all: test or-model-fails

# Run the test on the project's model; it must end with no failure
test:
	@mkdir -p $(BUILD)
	@echo "sram_model: compiling with $(MODEL)"
	iverilog -g2012 -o $(BUILD)/model.vvp $(MODEL) tb_fakeram.sv
	vvp -n $(BUILD)/model.vvp | tee $(BUILD)/model.log
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/model.log || { echo "sram_model: FAILED"; exit 1; }
	@echo "sram_model: model passed"

# Run the same test on a copy that ORs writes into the old word; it must fail
or-model-fails:
	@mkdir -p $(BUILD)
	sed 's/mem\[addr_in\] <= wd_in;/mem[addr_in] <= wd_in | mem[addr_in];/' $(MODEL) > $(BUILD)/fakeram_or.sv
	@! cmp -s $(MODEL) $(BUILD)/fakeram_or.sv || { echo "sram_model: OR patch did not apply"; exit 1; }
	iverilog -g2012 -o $(BUILD)/or_model.vvp $(BUILD)/fakeram_or.sv tb_fakeram.sv
	vvp -n $(BUILD)/or_model.vvp > $(BUILD)/or_model.log
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(BUILD)/or_model.log || { echo "sram_model: OR model was not caught"; exit 1; }
	@grep FAIL $(BUILD)/or_model.log
	@echo "sram_model: OR model caught as expected ($$(grep -Eo '[0-9]+ failed$$' $(BUILD)/or_model.log) checks)"

clean:
	rm -rf $(BUILD)
