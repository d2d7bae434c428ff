# Counter-cache slice, hardened once and placed eight times in counter_engine.
kind = "block"
kit = "asap7"

# Twice the slice estimate of 24,000 cells.
cells = 48000

# The slice's share of the 3% static drop; the top grid has the other 2%.
[limits]
ir_drop_pct = 1.0

# Slices keep to M1 to M6, so the top can route over them on M7.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis.
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x28 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Slice outline fixed at RTL freeze: 140.832 x 158.76 um at 53% utilization.
# It stays unchanged through the late change.
[[goal]]
figure = "die_area_um2"
min = 22250
max = 22470
