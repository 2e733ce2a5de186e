# Engine sign-off of ECO 2, quad floorplan
include = ["signoff/bpc_engine.limits.toml", "signoff/bpc_engine_eco2_common.toml"]
name = "bpc_engine-eco2-quad"

# release build folder and the changed engine's
[vars]
build = "build/quad"
eco = "build/eco2/quad"
floorplan = "quad"
