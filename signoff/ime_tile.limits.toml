# Nadorite-IME tile: the specification's limits for the hardened partition
kind = "block"
kit = "asap7"

# Ceiling of twice the tile's estimate of 30,000 cells
cells = 60000

# The tile's share of the 3% drop at 1.25 times full load is 0.375%, checked at full-load power
[limits]
ir_drop_pct = 0.3

# Tile routing stops at M6, with its power pins on M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Tile outline frozen with the RTL: about 2:1 at 68% utilization (105.30 x 53.73 um)
[[goal]]
figure = "die_area_um2"
max = 5700
