# Wave-stencil cascade engine, flat ASAP7 macro
kind = "block"
kit = "asap7"

# planned size is about 51,000 cells; ceiling is twice that
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.5

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.025]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# stream in
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# stream out
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AXI4-Lite on axi_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained point updates per cycle, 104 of 128 columns at three stages
[[goal]]
figure = "bench_updates_per_cycle"
min = 2.4375

# die outline fixed at RTL freeze (241.488 x 152.550 um): the die must fit inside it
[[goal]]
figure = "die_area_um2"
max = 36839

[[goal]]
figure = "die_width_um"
max = 241.488

[[goal]]
figure = "die_height_um"
max = 152.55
