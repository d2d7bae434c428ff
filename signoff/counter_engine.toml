# Sign-off of the access-counter engine top, with the slices as hardened blocks
include = ["signoff/counter_engine.limits.toml", "flow/top/bumps.toml"]
design = "design.json"

# The top times 90,000 cells and eight slice views in every mode and corner;
# its constraint audits took over 45 minutes at four cores.
patience = 4

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/counter_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/counter_engine.sdc"]

# The constraints time every port in every mode. Outside shift mode the scan
# ports keep a token 100 ps, and in shift mode the interfaces keep their
# functional budgets, which the 10 ns test clock meets easily.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "hot_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sample*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_req_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_resp_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The resets are timed in their own clock from the mean clock arrival, with
# 100 ps outside the block: a recovery check at each synchroniser.
[[timing.port]]
name = "*rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "counter_slice"
lef = "build/slice/counter_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/counter_slice_SS.lib", typical = "build/slice/counter_slice_TT.lib", fast = "build/slice/counter_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# The registers are read and written at word addresses, and no register
# field is wider than 22 bits.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "word addresses, and register fields of at most 22 bits"

# The clk scan chains are stitched leaf by leaf after the clock tree, with a
# lockup latch wherever a chain passes to another clock leaf.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the clk scan chains between clock leaves, open while their leaf's clock is low"

# Crossings between apb_clk and clk: the request and the acknowledge through
# two-flop synchronisers, the rest held while they cross.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_registers.acknowledge"]
reason = "APB request into clk and its acknowledge back, each through two flops"

# rst_n into the apb_clk domain, where the APB slave holds an access while
# the clk domain is in reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_apb_sync.*"]
reason = "rst_n reaches the apb_clk domain only through its own reset synchroniser there"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "shift mode bypasses the reset synchronisers, and the tester holds rst_n high while it shifts"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_data", "u_apb_slave.request_address", "u_registers.error", "u_registers.read_data"]
reason = "held from before the request rises until after the acknowledge returns, and taken on the synchronised handshake"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "outside shift mode scan_en holds every scan multiplexer on D and the tester holds scan_in still"
