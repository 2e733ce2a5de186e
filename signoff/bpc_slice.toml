# Slice sign-off
include = "signoff/bpc_slice.limits.toml"
design = "design.json"

# layout to judge, another stage by -D layout=...
[vars]
layout = "build/bpc_slice/final.def"

[files]
synth = "build/bpc_slice/synth.v"
def = "$layout"
gds = "build/bpc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpc_slice.sdc"]
vars = { BPC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bpc_slice.sdc"]
vars = { BPC_MODE = "shift" }

# streams in shift mode, at their functional budgets
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.62]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

# scan ports, static in func
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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

# CONTROL write handshake and reset notice
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_handshake.request*", "u_ring.u_handshake.acknowledge*", "u_ring.u_handshake.reset_notice*", "u_ring.u_handshake.notice_seen*"]
reason = "single-bit request, acknowledge and core reset notice of the four-phase handshake, each through bpc_sync"

# hold guard and status copies
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.guard_active*", "u_ring.control_hold*", "u_ring.hold_status*", "u_ring.idle_status*"]
reason = "single-bit levels, each through its own bpc_sync stage; a read within 4 ring cycles of a change may return the old value"

# held CONTROL value
[[crossing]]
scheme = "qualified"
from = ["u_ring.control_data*"]
reason = "loaded before the request rises and read in the core domain only under the synchronized request"

# scan swap and stitching happen in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and scan_out is tied low in the RTL"
