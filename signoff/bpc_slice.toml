# Slice sign-off
include = ["signoff/bpc_slice.limits.toml", "signoff/bpc_slice_common.toml", "signoff/bpc_slice_row_power.toml"]
name = "bpc_slice$variant"

# row floorplan, and the layout to judge, another stage by -D layout=...
[vars]
variant = ""
floorplan = "row"
build = "build"
views = "views"
layout = "$build/bpc_slice/final.def"

# hardened engine, four placed copies
[[macro]]
name = "bpc_engine"
lef = "$build/bpc_engine/bpc_engine.lef"
gds = "$build/bpc_engine/final.gds"
lib = { slow = "$build/bpc_engine/bpc_engine_ss.lib", typical = "$build/bpc_engine/bpc_engine_tt.lib", fast = "$build/bpc_engine/bpc_engine_ff.lib" }
