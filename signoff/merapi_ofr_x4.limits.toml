kind = "block"
kit = "asap7"
# ceiling, twice the 106,330 cells of the four-lane trial synthesis
cells = 212000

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

# the specification's tile bound at four lanes
[[goal]]
figure = "bench_tile_cycles"
max = 25000

# outline at 62 % utilization of the L: 49,481 um2 of cells, taps and macros on the first routed
# layout, over an L of 88 % of its bounding box, with the half point that the utilization rounds to
[[goal]]
figure = "die_area_um2"
max = 91400
