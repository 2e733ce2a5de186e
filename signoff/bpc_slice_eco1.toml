# Slice sign-off of ECO 1, row floorplan
include = ["signoff/bpc_slice.limits.toml", "signoff/bpc_slice_eco1_common.toml", "signoff/bpc_slice_row_power.toml"]
name = "bpc_slice-eco1"

# release build folder and the changed slice's
[vars]
build = "build"
eco = "build/eco1/row"
floorplan = "row"

# release engine, four placed copies, with its own sign-off run
[[macro]]
name = "bpc_engine"
lef = "$build/bpc_engine/bpc_engine.lef"
gds = "$build/bpc_engine/final.gds"
lib = { slow = "$build/bpc_engine/bpc_engine_ss.lib", typical = "$build/bpc_engine/bpc_engine_tt.lib", fast = "$build/bpc_engine/bpc_engine_ff.lib" }
report = "$build/signoff/bpc_engine/report.json"
