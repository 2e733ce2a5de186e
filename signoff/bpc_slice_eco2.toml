# Slice sign-off of ECO 2, row floorplan
include = ["signoff/bpc_slice.limits.toml", "signoff/bpc_slice_eco2_common.toml", "signoff/bpc_slice_row_power.toml"]
name = "bpc_slice-eco2"

# build folders of the release, of the slice of release 1.2 and of ECO 2
[vars]
build = "build"
released = "build/eco1/row"
eco = "build/eco2/row"
floorplan = "row"

# changed engine, four placed copies, with its own sign-off run
[[macro]]
name = "bpc_engine"
lef = "$eco/bpc_engine/bpc_engine.lef"
gds = "$eco/bpc_engine/final.gds"
lib = { slow = "$eco/bpc_engine/bpc_engine_ss.lib", typical = "$eco/bpc_engine/bpc_engine_tt.lib", fast = "$eco/bpc_engine/bpc_engine_ff.lib" }
report = "$eco/signoff/bpc_engine/report.json"
