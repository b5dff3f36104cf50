# Runoff-OSEM lane partition at the 1.1 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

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

# the lane's share of 3% per rail at 1.25 times the sustained power at 1.1 GHz (2.4% at that power; 1.7% at the top)
[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 1.5:1 at 53% utilization of the lane's cells, taps and SRAMs (192.8 x 128.5 um built at 53.9%)
[[goal]]
figure = "die_area_um2"
max = 25200
