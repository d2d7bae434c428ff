# Sign-off of the slice with the late change, an ECO on the frozen slice. The
# RTL and the bench are the patched copies that make eco-sources writes.
include = "signoff/counter_slice.limits.toml"
design = "designs/counter_slice_eco.json"
name = "counter_slice-eco"

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/slice/final.def"
gds = "build/eco/slice/final.gds"

# Outline, pins and every frozen cell in its place. The two new registers sit
# in spare flops, which take the registers' names, and the tie cells of their
# data inputs go.
[frozen]
start = "build/slice/final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement"]
except = ["spare_*"]
reason = "the spare flops of the late change are renamed to the registers they become, and their data inputs' tie cells are removed"

# The change's own target: the workload's sustained throughput at 10% misses
# with writes counting twice
[[goal]]
figure = "bench_sustained_increments_per_1000_cycles"
min = 3000

[[mode]]
name = "func"
sdc = ["constraints/counter_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/counter_slice.sdc"]

# Slice budgets by interface, in ns outside the slice: flat timing of run 19
# plus margins (Integration notes, Slice port budgets)
[[timing.port]]
name = "req_*"
modes = ["func", "shift"]
input_ns = [0.03, 0.66]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_req_*"
modes = ["func", "shift"]
input_ns = [0.05, 0.57]
output_ns = [0.0, 0.735]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_valid"
modes = ["func", "shift"]
input_ns = [0.035, 0.76]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_data*"
modes = ["func", "shift"]
input_ns = [0.035, 0.76]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_credit"
modes = ["func", "shift"]
output_ns = [0.01, 0.505]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "wb_*"
modes = ["func", "shift"]
input_ns = [0.03, 0.58]
output_ns = [0.0, 0.635]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tag_error"
modes = ["func", "shift"]
output_ns = [0.0, 0.645]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.015, 0.485]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.005, 5.53]
output_ns = [0.0, 4.825]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every other port, and scan outside shift mode: the loosest of the above
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.05, 0.485]
output_ns = [0.01, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"
