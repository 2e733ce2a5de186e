# Slice sign-off of ECO 1, quad floorplan
include = ["signoff/bpc_slice.limits.toml", "signoff/bpc_slice_eco1_common.toml", "signoff/bpc_slice_quad_power.toml"]
name = "bpc_slice-eco1-quad"

# release build folder and the changed slice's
[vars]
build = "build/quad"
eco = "build/eco1/quad"
floorplan = "quad"

# release engine, four placed copies, with its own sign-off run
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
