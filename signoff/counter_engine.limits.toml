# Top level of the access-counter engine: eight counter_slice blocks and the top logic.
kind = "block"
kit = "asap7"

# Twice the top's own estimate of 17,000 cells; the slices are counted at their own level.
cells = 34000

# The 3% static drop is shared: 2% in the top grid, 1% inside each slice.
[limits]
ir_drop_pct = 2.0

# Slices end at M6; the top routes signals to M7 and keeps M8 and M9 for supply.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: main 1.0 GHz, APB 100 MHz asynchronous, both at 100 MHz in scan shift.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface. Each holds in both directions, so a ready that
# travels against the data has the budget of its interface.
[[timing.port]]
name = "hot_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sample*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_req_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_resp_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks and resets: drive and load only.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained increments at a 10% miss rate, from the workload run's FIGURE line.
[[goal]]
figure = "bench_sustained_increments_per_1000_cycles"
min = 3000

# Outline fixed at RTL freeze: 601.83 x 401.22 um, 3:2 with the long side
# north, from four slices at 53% and channels of at most 12 um. The band is
# narrower than one step of the 0.81 x 0.54 um outline grid either way.
[[goal]]
figure = "die_area_um2"
min = 241400
max = 241500
