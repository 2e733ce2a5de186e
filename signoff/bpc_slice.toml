# Slice sign-off
include = "signoff/bpc_slice.limits.toml"
design = "design.json"

[files]
synth = "build/bpc_slice/synth.v"
def = "build/bpc_slice/final.def"
gds = "build/bpc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpc_slice.sdc"]
vars = { BPC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bpc_slice.sdc"]
vars = { BPC_MODE = "shift" }

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# hardened engine, four placed copies
[[macro]]
name = "bpc_engine"
lef = "build/bpc_engine/bpc_engine.lef"
gds = "build/bpc_engine/final.gds"
lib = { slow = "build/bpc_engine/bpc_engine_ss.lib", typical = "build/bpc_engine/bpc_engine_tt.lib", fast = "build/bpc_engine/bpc_engine_ff.lib" }

# macros, with the project's models
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# raw resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets come raw from outside the slice and enter two-flop reset synchronizers"

# scan swap and stitching happen in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and scan_out is tied low in the RTL"
