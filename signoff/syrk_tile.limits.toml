# Surcova-SYRK tile: the specification's limits for one hardened tile
kind = "block"
kit = "asap7"

# Planned size is 36,000 cells at C = 6. The ceiling is twice that, because
# synthesis settings alone move the count by half.
cells = 72000

[limits]
# 3% at 1.25 times peak power is 2.4% at peak, of which the tile takes 0.4%
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Outline at the specification's 68% utilization, 71.712 x 100.440 um
[[goal]]
figure = "die_area_um2"
max = 7203
