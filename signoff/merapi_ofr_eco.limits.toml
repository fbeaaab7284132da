# the lane-count register ECO of the two-lane block, held to the block's own limits
kind = "block"
kit = "asap7"
# ceiling, twice the planned 80,000
cells = 160000

[limits]
ir_drop_pct = 3

# each SRAM counted active
[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x128 = 3.0

# M8 and M9 belong to the chip grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# core clock, 1.35 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# APB clock, 200 MHz
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# output stream, across a channel to the NoC stop
[[timing.port]]
name = ["m_out_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
load_ff = 10

# input streams, from the abutting flow engine
[[timing.port]]
name = ["s_flow_*", "s_grad_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 50]

[[timing.port]]
name = ["apb_*", "scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the specification's bound at the two lanes built: 25,000 at four, with the sweep share scaled by the lane count
[[goal]]
figure = "bench_tile_cycles"
max = 40400

# outline at 62 % utilization of the L: 44,240 um2 of cells, taps and macros at release 1.0,
# over an L of 88 % of its bounding box, with the half point that the utilization rounds to
[[goal]]
figure = "die_area_um2"
max = 81700
