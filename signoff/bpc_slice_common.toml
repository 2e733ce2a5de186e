# Slice sign-off, both floorplans

# Each floorplan's configuration includes this file, sets the [vars] used here (floorplan, build, views, layout)
# and gives the engine's views and the supply bumps of its own outline.
design = "design.json"

[files]
synth = "build/bpc_slice/synth.v"
def = "$layout"
gds = "$build/bpc_slice/final.gds"

# committed text views, equal to the ones this run's layout gave
[[rebuilt]]
committed = "$views/bpc_slice/*.lef"
built = "$build/bpc_slice/bpc_slice.lef"

[[rebuilt]]
committed = "$views/bpc_slice/*.lib"
built = "$build/bpc_slice/bpc_slice_*.lib"

[[rebuilt]]
committed = "$views/bpc_slice/*.sdc"
built = "$build/bpc_slice/bpc_slice_*.sdc"

[[rebuilt]]
committed = "$views/bpc_slice/*_pins.csv"
built = "$build/bpc_slice/bpc_slice_pins.csv"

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

# planted faults
[[fault]]
patch = "tests/faults/slow_engine.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/unreset_tvalid.patch"
command = "scripts/check_reset_x.sh"
says = "reset check FAILED"

[[fault]]
name = "slvt_heavy_engine"
build = "python3 tests/faults/slvt_swap.py $build/bpc_engine/detail_place.def"
command = "make -s check-slvt FLOORPLAN=$floorplan"
says = "slvt: FAIL all levels"
needs = ["$build/bpc_engine/detail_place.def", "$build/bpc_slice/detail_place.def"]

[[fault]]
name = "engine_drop_over_share"
build = "python3 tests/faults/ir_reports.py tests/faults/ir --engine-drop 0.8"
command = "python3 scripts/ir_split.py --engine tests/faults/ir/bpc_engine --slice tests/faults/ir/bpc_slice"
says = "ir split: FAIL"

[[fault]]
name = "cut_scan_chain"
build = "python3 tests/faults/cut_chain.py $build/bpc_engine/final.v"
command = "make -s scan-shift-engine FLOORPLAN=$floorplan"
says = "scan shift FAILED"
needs = ["$build/bpc_engine/final.v"]

[[fault]]
patch = "tests/faults/dispatch_extra_stage.patch"
fails = "bench"
