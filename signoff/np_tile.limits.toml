# np_tile: the test tile, hardened once and placed 12 times under dugong_np
kind = "block"
kit = "asap7"

# Ceiling on the tile's own cells: twice the 27,000-cell estimate
cells = 54000

[limits]
# The 2.5% static drop per rail is shared: 0.5% inside the tile, 2.0% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, functional mode: 1.0667 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline, fixed at RTL freeze: 5,698 um2 of cells after synthesis and scan at
# the 60% starting utilization is 9,497 um2, with 1.6% for the row and track grid
[[goal]]
figure = "die_area_um2"
max = 9650
