# Slice sign-off, quad floorplan
include = ["signoff/bpc_slice.limits.toml", "signoff/bpc_slice_common.toml", "signoff/bpc_slice_quad_power.toml"]
name = "bpc_slice$variant"

# quad floorplan, and the layout to judge, another stage by -D layout=...
[vars]
variant = "-quad"
floorplan = "quad"
build = "build/quad"
views = "views/quad"
layout = "$build/bpc_slice/final.def"

# hardened engine, four placed copies, with the quad engine's own sign-off run
[[macro]]
name = "bpc_engine"
lef = "$build/bpc_engine/bpc_engine.lef"
gds = "$build/bpc_engine/final.gds"
lib = { slow = "$build/bpc_engine/bpc_engine_ss.lib", typical = "$build/bpc_engine/bpc_engine_tt.lib", fast = "$build/bpc_engine/bpc_engine_ff.lib" }
report = "$build/signoff/bpc_engine/report.json"

# the derivative's own outline goal, 21% below the row's
[[goal]]
figure = "die_area_um2"
max = 70000

# planted faults of the quad floorplan
[[fault]]
name = "turned_south_engine"
build = "tests/faults/turn_engine.sh"
command = "make -s -o $build/bpc_slice/detail_place.odb check-floorplan-slice FLOORPLAN=$floorplan"
says = "macro u_engine2 is R0, not R180"
needs = ["$build/bpc_slice/detail_place.odb"]

[[fault]]
name = "wide_engine_channel"
build = "tests/faults/widen_channel.sh"
command = "make -s -o $build/bpc_slice/detail_place.odb check-floorplan-slice FLOORPLAN=$floorplan"
says = "channel between the north engines is"
needs = ["$build/bpc_slice/detail_place.odb"]
