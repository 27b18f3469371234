# Comparator tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: 2:1 with the placed cells at 58% utilization
# (2,674 um2 of cells give a 97.74 x 48.87 um die); the bounds are 57% to 59%
[[goal]]
figure = "die_area_um2"
min = 4690
max = 4850
