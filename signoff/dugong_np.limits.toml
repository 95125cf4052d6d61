# dugong_np: the control top with its 8 SRAMs and 12 np_tile instances
kind = "block"
kit = "asap7"

# Ceiling on the top's own cells: twice the 16,000-cell estimate
cells = 32000

[limits]
# The 2.5% static drop per rail is shared: 2.0% at the top, 0.5% inside the tile
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each SRAM counts 3 mW in the power and IR analysis
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0

# Core clock, functional mode: 1.0667 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

# Register port clock, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Pair stream and kill: 65% of the period outside, west edge
[[timing.port]]
name = ["pair_*", "kill_*"]
modes = ["func"]
input_ns = [0.0, 0.609]
output_ns = [0.0, 0.609]

# Mesh and pose fill, north edge
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Verdict, east edge
[[timing.port]]
name = ["verdict_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Register port: 40% of the reg_clk period, south edge
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan ports in functional mode, where a flow constrains them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional = true

# Scan shift: 40% of the 100 MHz period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads outside the block, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained workload: 12 tiles at one full test per 16 cycles
[[goal]]
figure = "bench_full_tests_per_ns"
min = 0.8

# A tile's hit reaches the kill output within 5 cycles
[[goal]]
figure = "bench_kill_latency_cycles"
max = 5

# Outline, fixed at RTL freeze: 12 tiles of 9,615 um2, plus a spine with the
# eight SRAMs and keep-outs (4,658 um2) and 4,688 um2 of placed top logic at
# the 53% starting utilization (8,845 um2), is 128,882 um2. The 1.6:1 shape is
# held by the project's floorplan check.
[[goal]]
figure = "die_area_um2"
max = 129000
