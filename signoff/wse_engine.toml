# wse_engine sign-off configuration
include = "signoff/wse_engine.limits.toml"
design = "design.json"
patience = 4

# axi_clk is core_clk divided by two outside the block, with aligned rising edges.
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/flow/results/asap7/wse_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wse_engine/base/6_final.odb"
gds = "build/flow/results/asap7/wse_engine/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wse_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wse_engine.shift.sdc"]

# Port budgets that the specification leaves to the implementation
# Each reset comes from a register of its own clock outside the block. It is registered once at its pin and gates the
# domain's ready and valid outputs.
[[timing.port]]
name = "core_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "axi_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clock ports are driven like every other input.
[[timing.port]]
name = "*_clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan ports keep half a core period outside in both modes.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# In shift mode the functional ports keep their functional budgets, so that none is left unconstrained.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.83]
output_ns = [0.0, 0.83]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Row-buffer SRAM
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Scan chains and the flop swap are added on the placed database.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Project faults
[[fault]]
patch = "tests/faults/sram_or_write.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/golden_output_bit.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/model_rounding.patch"
fails = "bench"
