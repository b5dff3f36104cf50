# Runoff-OSEM top level at the 1.1 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

# core clock of the 1.1 GHz grade, slow corner setup and fast corner hold
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# image stream, both directions
[[timing.port]]
name = "img_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# prompt and additive stream, both directions
[[timing.port]]
name = "prm_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ratio stream to the backprojector, both directions
[[timing.port]]
name = "rat_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# reset, test and memory test pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every pin in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# 3% per rail at 1.25 times the sustained power at 1.1 GHz, restated at that power (2.4%): 1.7% here, 0.7% in each lane
[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one slab view per 8,192 cycles with under 3% lost between views
[[goal]]
figure = "bench_view_cycles"
max = 8437

# outline at RTL freeze: 2:1 around the 2 x 2 lanes at their outline, with 12 um channels and the west and east strips (542.7 x 271.4 um built)
[[goal]]
figure = "die_area_um2"
max = 149600
