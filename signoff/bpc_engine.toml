# Plane engine sign-off
include = "signoff/bpc_engine.limits.toml"
design = "designs/bpc_engine.json"
name = "bpc_engine$variant"

# Floorplan, row by default. make gives the quad's values (-D variant=-quad -D floorplan=quad -D build=build/quad
# -D views=views/quad). The netlist is synthesized once for both, so it stays in build/.
# The layout to judge is the final one, another stage by -D layout=...
[vars]
variant = ""
floorplan = "row"
build = "build"
views = "views"
layout = "$build/bpc_engine/final.def"

[files]
synth = "build/bpc_engine/synth.v"
def = "$layout"
gds = "$build/bpc_engine/final.gds"

# committed text views, equal to the ones this run's layout gave
[[rebuilt]]
committed = "$views/bpc_engine/*.lef"
built = "$build/bpc_engine/bpc_engine.lef"

[[rebuilt]]
committed = "$views/bpc_engine/*.lib"
built = "$build/bpc_engine/bpc_engine_*.lib"

[[rebuilt]]
committed = "$views/bpc_engine/*.sdc"
built = "$build/bpc_engine/bpc_engine_*.sdc"

[[rebuilt]]
committed = "$views/bpc_engine/*_pins.csv"
built = "$build/bpc_engine/bpc_engine_pins.csv"

[[mode]]
name = "func"
sdc = ["constraints/bpc_engine.sdc"]
vars = { BPC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bpc_engine.sdc"]
vars = { BPC_MODE = "shift" }

# core ports, half the cycle on each side
[[timing.port]]
name = ["rst_n", "in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["rst_n", "in_*", "out_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ring ports, 4 ns kept on each side of a hop
[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# scan ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# macros, with the project's models
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# staging and output SRAMs of the slice around the engine in the bench
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

# ring to core write handshake and reset notice
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_handshake.request*", "u_ring_node.u_handshake.acknowledge*", "u_ring_node.u_handshake.reset_notice*", "u_ring_node.u_handshake.notice_seen*"]
reason = "single-bit request, acknowledge and core reset notice of the four-phase handshake, each through bpc_sync"

# TABLE_ENABLE read copy
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.table_enable*"]
reason = "quasi-static register copied for ring reads; a read within 4 ring cycles of a change may return the old value"

# held write word
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_*"]
reason = "the word, address and kind of a write are loaded before the request rises and are read in the core domain only under the synchronized request, until the acknowledge returns"

# scan swap and stitching happen in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and scan_out is tied low in the RTL"

# planted faults
[[fault]]
name = "turned_history_bank"
build = "tests/faults/turn_macro.sh $floorplan"
command = "make -s -o $build/bpc_engine/detail_place.odb check-floorplan FLOORPLAN=$floorplan"
says = "is R0, not MY"
needs = ["$build/bpc_engine/detail_place.odb"]

[[fault]]
name = "spares_in_one_corner"
build = "tests/faults/move_spares.sh $floorplan"
command = "make -s -o $build/bpc_engine/detail_place.odb check-floorplan FLOORPLAN=$floorplan"
says = "out of reach of the spare groups"
needs = ["$build/bpc_engine/detail_place.odb"]

# link framing
[[allow]]
what = "unread_input"
names = ["in_last"]
reason = "blocks are always 32 beats, so the link receiver counts beats and in_last is only the sender's framing mark"
