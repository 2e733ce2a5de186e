# Slice ECO sign-off
include = "signoff/bpc_slice.limits.toml"
design = "design.json"

# release layout, and the copy in which the ECO ran (make eco-copy), others by -D
[vars]
release = "build/bpc_slice/final.def"
copy = "build/eco_test"

[files]
synth = "build/bpc_slice/synth.v"
def = "$copy/build/bpc_slice/final.def"
gds = "$copy/build/bpc_slice/final.gds"

# A metal-only change keeps every cell of the release in its place, fill included.
[frozen]
start = "$release"
keep = ["base_layers"]
reason = "a metal-mode ECO changes wires and vias only, and puts spare cells to use where they stand"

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
lef = "$copy/build/bpc_engine/bpc_engine.lef"
gds = "$copy/build/bpc_engine/final.gds"
lib = { slow = "$copy/build/bpc_engine/bpc_engine_ss.lib", typical = "$copy/build/bpc_engine/bpc_engine_tt.lib", fast = "$copy/build/bpc_engine/bpc_engine_ff.lib" }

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode the raw resets still reach only their reset synchronizers, which have no scan bypass"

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

# supply bumps
# Each rail has bumps on a 50 um pitch, VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um.
# A bump feeds the M9 straps under its 16 um pad at five points each. VDD straps are centred at 9.08 + 10k um
# and VSS straps at 4.08 + 10k um, and the points must move with them if the grid changes.
[power]
sources.VDD = [
  ["M9", 19.08, 17.0], ["M9", 19.08, 21.0], ["M9", 19.08, 25.0], ["M9", 19.08, 29.0], ["M9", 19.08, 33.0], ["M9", 29.08, 17.0], ["M9", 29.08, 21.0], ["M9", 29.08, 25.0], ["M9", 29.08, 29.0], ["M9", 29.08, 33.0],
  ["M9", 19.08, 67.0], ["M9", 19.08, 71.0], ["M9", 19.08, 75.0], ["M9", 19.08, 79.0], ["M9", 19.08, 83.0], ["M9", 29.08, 67.0], ["M9", 29.08, 71.0], ["M9", 29.08, 75.0], ["M9", 29.08, 79.0], ["M9", 29.08, 83.0],
  ["M9", 19.08, 117.0], ["M9", 19.08, 121.0], ["M9", 19.08, 125.0], ["M9", 19.08, 129.0], ["M9", 19.08, 133.0], ["M9", 29.08, 117.0], ["M9", 29.08, 121.0], ["M9", 29.08, 125.0], ["M9", 29.08, 129.0], ["M9", 29.08, 133.0],
  ["M9", 19.08, 167.0], ["M9", 19.08, 171.0], ["M9", 19.08, 175.0], ["M9", 19.08, 179.0], ["M9", 19.08, 183.0], ["M9", 29.08, 167.0], ["M9", 29.08, 171.0], ["M9", 29.08, 175.0], ["M9", 29.08, 179.0], ["M9", 29.08, 183.0],
  ["M9", 69.08, 17.0], ["M9", 69.08, 21.0], ["M9", 69.08, 25.0], ["M9", 69.08, 29.0], ["M9", 69.08, 33.0], ["M9", 79.08, 17.0], ["M9", 79.08, 21.0], ["M9", 79.08, 25.0], ["M9", 79.08, 29.0], ["M9", 79.08, 33.0],
  ["M9", 69.08, 67.0], ["M9", 69.08, 71.0], ["M9", 69.08, 75.0], ["M9", 69.08, 79.0], ["M9", 69.08, 83.0], ["M9", 79.08, 67.0], ["M9", 79.08, 71.0], ["M9", 79.08, 75.0], ["M9", 79.08, 79.0], ["M9", 79.08, 83.0],
  ["M9", 69.08, 117.0], ["M9", 69.08, 121.0], ["M9", 69.08, 125.0], ["M9", 69.08, 129.0], ["M9", 69.08, 133.0], ["M9", 79.08, 117.0], ["M9", 79.08, 121.0], ["M9", 79.08, 125.0], ["M9", 79.08, 129.0], ["M9", 79.08, 133.0],
  ["M9", 69.08, 167.0], ["M9", 69.08, 171.0], ["M9", 69.08, 175.0], ["M9", 69.08, 179.0], ["M9", 69.08, 183.0], ["M9", 79.08, 167.0], ["M9", 79.08, 171.0], ["M9", 79.08, 175.0], ["M9", 79.08, 179.0], ["M9", 79.08, 183.0],
  ["M9", 119.08, 17.0], ["M9", 119.08, 21.0], ["M9", 119.08, 25.0], ["M9", 119.08, 29.0], ["M9", 119.08, 33.0], ["M9", 129.08, 17.0], ["M9", 129.08, 21.0], ["M9", 129.08, 25.0], ["M9", 129.08, 29.0], ["M9", 129.08, 33.0],
  ["M9", 119.08, 67.0], ["M9", 119.08, 71.0], ["M9", 119.08, 75.0], ["M9", 119.08, 79.0], ["M9", 119.08, 83.0], ["M9", 129.08, 67.0], ["M9", 129.08, 71.0], ["M9", 129.08, 75.0], ["M9", 129.08, 79.0], ["M9", 129.08, 83.0],
  ["M9", 119.08, 117.0], ["M9", 119.08, 121.0], ["M9", 119.08, 125.0], ["M9", 119.08, 129.0], ["M9", 119.08, 133.0], ["M9", 129.08, 117.0], ["M9", 129.08, 121.0], ["M9", 129.08, 125.0], ["M9", 129.08, 129.0], ["M9", 129.08, 133.0],
  ["M9", 119.08, 167.0], ["M9", 119.08, 171.0], ["M9", 119.08, 175.0], ["M9", 119.08, 179.0], ["M9", 119.08, 183.0], ["M9", 129.08, 167.0], ["M9", 129.08, 171.0], ["M9", 129.08, 175.0], ["M9", 129.08, 179.0], ["M9", 129.08, 183.0],
  ["M9", 169.08, 17.0], ["M9", 169.08, 21.0], ["M9", 169.08, 25.0], ["M9", 169.08, 29.0], ["M9", 169.08, 33.0], ["M9", 179.08, 17.0], ["M9", 179.08, 21.0], ["M9", 179.08, 25.0], ["M9", 179.08, 29.0], ["M9", 179.08, 33.0],
  ["M9", 169.08, 67.0], ["M9", 169.08, 71.0], ["M9", 169.08, 75.0], ["M9", 169.08, 79.0], ["M9", 169.08, 83.0], ["M9", 179.08, 67.0], ["M9", 179.08, 71.0], ["M9", 179.08, 75.0], ["M9", 179.08, 79.0], ["M9", 179.08, 83.0],
  ["M9", 169.08, 117.0], ["M9", 169.08, 121.0], ["M9", 169.08, 125.0], ["M9", 169.08, 129.0], ["M9", 169.08, 133.0], ["M9", 179.08, 117.0], ["M9", 179.08, 121.0], ["M9", 179.08, 125.0], ["M9", 179.08, 129.0], ["M9", 179.08, 133.0],
  ["M9", 169.08, 167.0], ["M9", 169.08, 171.0], ["M9", 169.08, 175.0], ["M9", 169.08, 179.0], ["M9", 169.08, 183.0], ["M9", 179.08, 167.0], ["M9", 179.08, 171.0], ["M9", 179.08, 175.0], ["M9", 179.08, 179.0], ["M9", 179.08, 183.0],
  ["M9", 219.08, 17.0], ["M9", 219.08, 21.0], ["M9", 219.08, 25.0], ["M9", 219.08, 29.0], ["M9", 219.08, 33.0], ["M9", 229.08, 17.0], ["M9", 229.08, 21.0], ["M9", 229.08, 25.0], ["M9", 229.08, 29.0], ["M9", 229.08, 33.0],
  ["M9", 219.08, 67.0], ["M9", 219.08, 71.0], ["M9", 219.08, 75.0], ["M9", 219.08, 79.0], ["M9", 219.08, 83.0], ["M9", 229.08, 67.0], ["M9", 229.08, 71.0], ["M9", 229.08, 75.0], ["M9", 229.08, 79.0], ["M9", 229.08, 83.0],
  ["M9", 219.08, 117.0], ["M9", 219.08, 121.0], ["M9", 219.08, 125.0], ["M9", 219.08, 129.0], ["M9", 219.08, 133.0], ["M9", 229.08, 117.0], ["M9", 229.08, 121.0], ["M9", 229.08, 125.0], ["M9", 229.08, 129.0], ["M9", 229.08, 133.0],
  ["M9", 219.08, 167.0], ["M9", 219.08, 171.0], ["M9", 219.08, 175.0], ["M9", 219.08, 179.0], ["M9", 219.08, 183.0], ["M9", 229.08, 167.0], ["M9", 229.08, 171.0], ["M9", 229.08, 175.0], ["M9", 229.08, 179.0], ["M9", 229.08, 183.0],
  ["M9", 269.08, 17.0], ["M9", 269.08, 21.0], ["M9", 269.08, 25.0], ["M9", 269.08, 29.0], ["M9", 269.08, 33.0], ["M9", 279.08, 17.0], ["M9", 279.08, 21.0], ["M9", 279.08, 25.0], ["M9", 279.08, 29.0], ["M9", 279.08, 33.0],
  ["M9", 269.08, 67.0], ["M9", 269.08, 71.0], ["M9", 269.08, 75.0], ["M9", 269.08, 79.0], ["M9", 269.08, 83.0], ["M9", 279.08, 67.0], ["M9", 279.08, 71.0], ["M9", 279.08, 75.0], ["M9", 279.08, 79.0], ["M9", 279.08, 83.0],
  ["M9", 269.08, 117.0], ["M9", 269.08, 121.0], ["M9", 269.08, 125.0], ["M9", 269.08, 129.0], ["M9", 269.08, 133.0], ["M9", 279.08, 117.0], ["M9", 279.08, 121.0], ["M9", 279.08, 125.0], ["M9", 279.08, 129.0], ["M9", 279.08, 133.0],
  ["M9", 269.08, 167.0], ["M9", 269.08, 171.0], ["M9", 269.08, 175.0], ["M9", 269.08, 179.0], ["M9", 269.08, 183.0], ["M9", 279.08, 167.0], ["M9", 279.08, 171.0], ["M9", 279.08, 175.0], ["M9", 279.08, 179.0], ["M9", 279.08, 183.0],
  ["M9", 319.08, 17.0], ["M9", 319.08, 21.0], ["M9", 319.08, 25.0], ["M9", 319.08, 29.0], ["M9", 319.08, 33.0], ["M9", 329.08, 17.0], ["M9", 329.08, 21.0], ["M9", 329.08, 25.0], ["M9", 329.08, 29.0], ["M9", 329.08, 33.0],
  ["M9", 319.08, 67.0], ["M9", 319.08, 71.0], ["M9", 319.08, 75.0], ["M9", 319.08, 79.0], ["M9", 319.08, 83.0], ["M9", 329.08, 67.0], ["M9", 329.08, 71.0], ["M9", 329.08, 75.0], ["M9", 329.08, 79.0], ["M9", 329.08, 83.0],
  ["M9", 319.08, 117.0], ["M9", 319.08, 121.0], ["M9", 319.08, 125.0], ["M9", 319.08, 129.0], ["M9", 319.08, 133.0], ["M9", 329.08, 117.0], ["M9", 329.08, 121.0], ["M9", 329.08, 125.0], ["M9", 329.08, 129.0], ["M9", 329.08, 133.0],
  ["M9", 319.08, 167.0], ["M9", 319.08, 171.0], ["M9", 319.08, 175.0], ["M9", 319.08, 179.0], ["M9", 319.08, 183.0], ["M9", 329.08, 167.0], ["M9", 329.08, 171.0], ["M9", 329.08, 175.0], ["M9", 329.08, 179.0], ["M9", 329.08, 183.0],
  ["M9", 369.08, 17.0], ["M9", 369.08, 21.0], ["M9", 369.08, 25.0], ["M9", 369.08, 29.0], ["M9", 369.08, 33.0], ["M9", 379.08, 17.0], ["M9", 379.08, 21.0], ["M9", 379.08, 25.0], ["M9", 379.08, 29.0], ["M9", 379.08, 33.0],
  ["M9", 369.08, 67.0], ["M9", 369.08, 71.0], ["M9", 369.08, 75.0], ["M9", 369.08, 79.0], ["M9", 369.08, 83.0], ["M9", 379.08, 67.0], ["M9", 379.08, 71.0], ["M9", 379.08, 75.0], ["M9", 379.08, 79.0], ["M9", 379.08, 83.0],
  ["M9", 369.08, 117.0], ["M9", 369.08, 121.0], ["M9", 369.08, 125.0], ["M9", 369.08, 129.0], ["M9", 369.08, 133.0], ["M9", 379.08, 117.0], ["M9", 379.08, 121.0], ["M9", 379.08, 125.0], ["M9", 379.08, 129.0], ["M9", 379.08, 133.0],
  ["M9", 369.08, 167.0], ["M9", 369.08, 171.0], ["M9", 369.08, 175.0], ["M9", 369.08, 179.0], ["M9", 369.08, 183.0], ["M9", 379.08, 167.0], ["M9", 379.08, 171.0], ["M9", 379.08, 175.0], ["M9", 379.08, 179.0], ["M9", 379.08, 183.0],
]
sources.VSS = [
  ["M9", 44.08, 42.0], ["M9", 44.08, 46.0], ["M9", 44.08, 50.0], ["M9", 44.08, 54.0], ["M9", 44.08, 58.0], ["M9", 54.08, 42.0], ["M9", 54.08, 46.0], ["M9", 54.08, 50.0], ["M9", 54.08, 54.0], ["M9", 54.08, 58.0],
  ["M9", 44.08, 92.0], ["M9", 44.08, 96.0], ["M9", 44.08, 100.0], ["M9", 44.08, 104.0], ["M9", 44.08, 108.0], ["M9", 54.08, 92.0], ["M9", 54.08, 96.0], ["M9", 54.08, 100.0], ["M9", 54.08, 104.0], ["M9", 54.08, 108.0],
  ["M9", 44.08, 142.0], ["M9", 44.08, 146.0], ["M9", 44.08, 150.0], ["M9", 44.08, 154.0], ["M9", 44.08, 158.0], ["M9", 54.08, 142.0], ["M9", 54.08, 146.0], ["M9", 54.08, 150.0], ["M9", 54.08, 154.0], ["M9", 54.08, 158.0],
  ["M9", 44.08, 192.0], ["M9", 44.08, 196.0], ["M9", 44.08, 200.0], ["M9", 44.08, 204.0], ["M9", 44.08, 208.0], ["M9", 54.08, 192.0], ["M9", 54.08, 196.0], ["M9", 54.08, 200.0], ["M9", 54.08, 204.0], ["M9", 54.08, 208.0],
  ["M9", 94.08, 42.0], ["M9", 94.08, 46.0], ["M9", 94.08, 50.0], ["M9", 94.08, 54.0], ["M9", 94.08, 58.0], ["M9", 104.08, 42.0], ["M9", 104.08, 46.0], ["M9", 104.08, 50.0], ["M9", 104.08, 54.0], ["M9", 104.08, 58.0],
  ["M9", 94.08, 92.0], ["M9", 94.08, 96.0], ["M9", 94.08, 100.0], ["M9", 94.08, 104.0], ["M9", 94.08, 108.0], ["M9", 104.08, 92.0], ["M9", 104.08, 96.0], ["M9", 104.08, 100.0], ["M9", 104.08, 104.0], ["M9", 104.08, 108.0],
  ["M9", 94.08, 142.0], ["M9", 94.08, 146.0], ["M9", 94.08, 150.0], ["M9", 94.08, 154.0], ["M9", 94.08, 158.0], ["M9", 104.08, 142.0], ["M9", 104.08, 146.0], ["M9", 104.08, 150.0], ["M9", 104.08, 154.0], ["M9", 104.08, 158.0],
  ["M9", 94.08, 192.0], ["M9", 94.08, 196.0], ["M9", 94.08, 200.0], ["M9", 94.08, 204.0], ["M9", 94.08, 208.0], ["M9", 104.08, 192.0], ["M9", 104.08, 196.0], ["M9", 104.08, 200.0], ["M9", 104.08, 204.0], ["M9", 104.08, 208.0],
  ["M9", 144.08, 42.0], ["M9", 144.08, 46.0], ["M9", 144.08, 50.0], ["M9", 144.08, 54.0], ["M9", 144.08, 58.0], ["M9", 154.08, 42.0], ["M9", 154.08, 46.0], ["M9", 154.08, 50.0], ["M9", 154.08, 54.0], ["M9", 154.08, 58.0],
  ["M9", 144.08, 92.0], ["M9", 144.08, 96.0], ["M9", 144.08, 100.0], ["M9", 144.08, 104.0], ["M9", 144.08, 108.0], ["M9", 154.08, 92.0], ["M9", 154.08, 96.0], ["M9", 154.08, 100.0], ["M9", 154.08, 104.0], ["M9", 154.08, 108.0],
  ["M9", 144.08, 142.0], ["M9", 144.08, 146.0], ["M9", 144.08, 150.0], ["M9", 144.08, 154.0], ["M9", 144.08, 158.0], ["M9", 154.08, 142.0], ["M9", 154.08, 146.0], ["M9", 154.08, 150.0], ["M9", 154.08, 154.0], ["M9", 154.08, 158.0],
  ["M9", 144.08, 192.0], ["M9", 144.08, 196.0], ["M9", 144.08, 200.0], ["M9", 144.08, 204.0], ["M9", 144.08, 208.0], ["M9", 154.08, 192.0], ["M9", 154.08, 196.0], ["M9", 154.08, 200.0], ["M9", 154.08, 204.0], ["M9", 154.08, 208.0],
  ["M9", 194.08, 42.0], ["M9", 194.08, 46.0], ["M9", 194.08, 50.0], ["M9", 194.08, 54.0], ["M9", 194.08, 58.0], ["M9", 204.08, 42.0], ["M9", 204.08, 46.0], ["M9", 204.08, 50.0], ["M9", 204.08, 54.0], ["M9", 204.08, 58.0],
  ["M9", 194.08, 92.0], ["M9", 194.08, 96.0], ["M9", 194.08, 100.0], ["M9", 194.08, 104.0], ["M9", 194.08, 108.0], ["M9", 204.08, 92.0], ["M9", 204.08, 96.0], ["M9", 204.08, 100.0], ["M9", 204.08, 104.0], ["M9", 204.08, 108.0],
  ["M9", 194.08, 142.0], ["M9", 194.08, 146.0], ["M9", 194.08, 150.0], ["M9", 194.08, 154.0], ["M9", 194.08, 158.0], ["M9", 204.08, 142.0], ["M9", 204.08, 146.0], ["M9", 204.08, 150.0], ["M9", 204.08, 154.0], ["M9", 204.08, 158.0],
  ["M9", 194.08, 192.0], ["M9", 194.08, 196.0], ["M9", 194.08, 200.0], ["M9", 194.08, 204.0], ["M9", 194.08, 208.0], ["M9", 204.08, 192.0], ["M9", 204.08, 196.0], ["M9", 204.08, 200.0], ["M9", 204.08, 204.0], ["M9", 204.08, 208.0],
  ["M9", 244.08, 42.0], ["M9", 244.08, 46.0], ["M9", 244.08, 50.0], ["M9", 244.08, 54.0], ["M9", 244.08, 58.0], ["M9", 254.08, 42.0], ["M9", 254.08, 46.0], ["M9", 254.08, 50.0], ["M9", 254.08, 54.0], ["M9", 254.08, 58.0],
  ["M9", 244.08, 92.0], ["M9", 244.08, 96.0], ["M9", 244.08, 100.0], ["M9", 244.08, 104.0], ["M9", 244.08, 108.0], ["M9", 254.08, 92.0], ["M9", 254.08, 96.0], ["M9", 254.08, 100.0], ["M9", 254.08, 104.0], ["M9", 254.08, 108.0],
  ["M9", 244.08, 142.0], ["M9", 244.08, 146.0], ["M9", 244.08, 150.0], ["M9", 244.08, 154.0], ["M9", 244.08, 158.0], ["M9", 254.08, 142.0], ["M9", 254.08, 146.0], ["M9", 254.08, 150.0], ["M9", 254.08, 154.0], ["M9", 254.08, 158.0],
  ["M9", 244.08, 192.0], ["M9", 244.08, 196.0], ["M9", 244.08, 200.0], ["M9", 244.08, 204.0], ["M9", 244.08, 208.0], ["M9", 254.08, 192.0], ["M9", 254.08, 196.0], ["M9", 254.08, 200.0], ["M9", 254.08, 204.0], ["M9", 254.08, 208.0],
  ["M9", 294.08, 42.0], ["M9", 294.08, 46.0], ["M9", 294.08, 50.0], ["M9", 294.08, 54.0], ["M9", 294.08, 58.0], ["M9", 304.08, 42.0], ["M9", 304.08, 46.0], ["M9", 304.08, 50.0], ["M9", 304.08, 54.0], ["M9", 304.08, 58.0],
  ["M9", 294.08, 92.0], ["M9", 294.08, 96.0], ["M9", 294.08, 100.0], ["M9", 294.08, 104.0], ["M9", 294.08, 108.0], ["M9", 304.08, 92.0], ["M9", 304.08, 96.0], ["M9", 304.08, 100.0], ["M9", 304.08, 104.0], ["M9", 304.08, 108.0],
  ["M9", 294.08, 142.0], ["M9", 294.08, 146.0], ["M9", 294.08, 150.0], ["M9", 294.08, 154.0], ["M9", 294.08, 158.0], ["M9", 304.08, 142.0], ["M9", 304.08, 146.0], ["M9", 304.08, 150.0], ["M9", 304.08, 154.0], ["M9", 304.08, 158.0],
  ["M9", 294.08, 192.0], ["M9", 294.08, 196.0], ["M9", 294.08, 200.0], ["M9", 294.08, 204.0], ["M9", 294.08, 208.0], ["M9", 304.08, 192.0], ["M9", 304.08, 196.0], ["M9", 304.08, 200.0], ["M9", 304.08, 204.0], ["M9", 304.08, 208.0],
  ["M9", 344.08, 42.0], ["M9", 344.08, 46.0], ["M9", 344.08, 50.0], ["M9", 344.08, 54.0], ["M9", 344.08, 58.0], ["M9", 354.08, 42.0], ["M9", 354.08, 46.0], ["M9", 354.08, 50.0], ["M9", 354.08, 54.0], ["M9", 354.08, 58.0],
  ["M9", 344.08, 92.0], ["M9", 344.08, 96.0], ["M9", 344.08, 100.0], ["M9", 344.08, 104.0], ["M9", 344.08, 108.0], ["M9", 354.08, 92.0], ["M9", 354.08, 96.0], ["M9", 354.08, 100.0], ["M9", 354.08, 104.0], ["M9", 354.08, 108.0],
  ["M9", 344.08, 142.0], ["M9", 344.08, 146.0], ["M9", 344.08, 150.0], ["M9", 344.08, 154.0], ["M9", 344.08, 158.0], ["M9", 354.08, 142.0], ["M9", 354.08, 146.0], ["M9", 354.08, 150.0], ["M9", 354.08, 154.0], ["M9", 354.08, 158.0],
  ["M9", 344.08, 192.0], ["M9", 344.08, 196.0], ["M9", 344.08, 200.0], ["M9", 344.08, 204.0], ["M9", 344.08, 208.0], ["M9", 354.08, 192.0], ["M9", 354.08, 196.0], ["M9", 354.08, 200.0], ["M9", 354.08, 204.0], ["M9", 354.08, 208.0],
  ["M9", 394.08, 42.0], ["M9", 394.08, 46.0], ["M9", 394.08, 50.0], ["M9", 394.08, 54.0], ["M9", 394.08, 58.0], ["M9", 404.08, 42.0], ["M9", 404.08, 46.0], ["M9", 404.08, 50.0], ["M9", 404.08, 54.0], ["M9", 404.08, 58.0],
  ["M9", 394.08, 92.0], ["M9", 394.08, 96.0], ["M9", 394.08, 100.0], ["M9", 394.08, 104.0], ["M9", 394.08, 108.0], ["M9", 404.08, 92.0], ["M9", 404.08, 96.0], ["M9", 404.08, 100.0], ["M9", 404.08, 104.0], ["M9", 404.08, 108.0],
  ["M9", 394.08, 142.0], ["M9", 394.08, 146.0], ["M9", 394.08, 150.0], ["M9", 394.08, 154.0], ["M9", 394.08, 158.0], ["M9", 404.08, 142.0], ["M9", 404.08, 146.0], ["M9", 404.08, 150.0], ["M9", 404.08, 154.0], ["M9", 404.08, 158.0],
  ["M9", 394.08, 192.0], ["M9", 394.08, 196.0], ["M9", 394.08, 200.0], ["M9", 394.08, 204.0], ["M9", 394.08, 208.0], ["M9", 404.08, 192.0], ["M9", 404.08, 196.0], ["M9", 404.08, 200.0], ["M9", 404.08, 204.0], ["M9", 404.08, 208.0],
]
