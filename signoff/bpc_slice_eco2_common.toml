# Slice sign-off of ECO 2, both floorplans

# Each floorplan's configuration includes this file, sets the [vars] used here (build, the release's build folder,
# released, that of the slice of release 1.2, and eco, ECO 2's) and gives the engine's views and the supply bumps
# of its own outline.
design = "build/eco2/design.json"

# The slice top is that of release 1.2, from ECO 1's patched synthesis, and only its GDS takes the changed engine.
[files]
synth = "build/eco1/tree/build/bpc_slice/synth.v"
def = "$eco/bpc_slice/final.def"
gds = "$eco/bpc_slice/final.gds"

# ECO 2 changes the engine alone and takes the top of release 1.2 as it is, after make has found its final DEF equal
# to the released one. The top is judged against the release's own layout, before ECO 1, so that the check
# compares two layouts: every release cell keeps its master, place and orientation, fill included.
[frozen]
start = "$build/bpc_slice/final.def"
keep = ["base_layers"]
reason = "the slice top is ECO 1's metal-only change of the released slice, and ECO 2 changes only the engine"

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

# the comparison with the hashes of release 1.2 stops on a changed slice DEF
[[fault]]
name = "changed_release_def"
build = "sed -i '1i # planted change' $released/bpc_slice/final.def"
command = "sh eco/check_release.sh $floorplan $released eco/released_1_2.txt"
says = "differs from the release"
needs = ["$released/bpc_slice/final.def", "$released/bpc_engine/final.def"]
