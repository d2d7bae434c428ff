# Sign-off of the counter-cache slice partition
include = "signoff/counter_slice.limits.toml"
design = "designs/counter_slice.json"

[files]
synth = "build/slice/synth.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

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
