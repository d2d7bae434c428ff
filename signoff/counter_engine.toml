# Sign-off of the access-counter engine top, with the slices as hardened blocks
include = "signoff/counter_engine.limits.toml"
design = "design.json"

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
