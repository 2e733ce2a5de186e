# Engine sign-off of ECO 2, row floorplan
include = ["signoff/bpc_engine.limits.toml", "signoff/bpc_engine_eco2_common.toml"]
name = "bpc_engine-eco2"

# release build folder and the changed engine's
[vars]
build = "build"
eco = "build/eco2/row"
floorplan = "row"
