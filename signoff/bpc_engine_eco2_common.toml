# Engine sign-off of ECO 2, both floorplans

# Each floorplan's configuration includes this file and sets the [vars] used here: build, the release's build folder,
# and eco, the changed engine's.
design = "build/eco2/bpc_engine.json"

# the patched copy synthesized by the release's synthesis script, and the changed layout
[files]
synth = "build/eco2/tree/build/bpc_engine/synth.v"
def = "$eco/bpc_engine/final.def"
gds = "$eco/bpc_engine/final.gds"

# The change list runs in metal mode on the release's final layout, so every release cell keeps its master, place
# and orientation, fill included, and no cell is added.
[frozen]
start = "$build/bpc_engine/final.def"
keep = ["base_layers"]
reason = "ECO 2 is a metal-only change of the released engine, which puts a spare cell to use where it stands"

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

# targets of the change: no base cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the comparison with the released hashes stops on a changed release DEF
[[fault]]
name = "changed_release_def"
build = "sed -i '1i # planted change' $build/bpc_engine/final.def"
command = "sh eco/check_release.sh $floorplan $build"
says = "differs from the release"
needs = ["$build/bpc_engine/final.def", "$build/bpc_slice/final.def"]

# link framing
[[allow]]
what = "unread_input"
names = ["in_last"]
reason = "blocks are always 32 beats, so the link receiver counts beats and in_last is only the sender's framing mark"
