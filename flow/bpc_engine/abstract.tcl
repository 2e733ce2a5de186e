# Engine abstract

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/bpc_engine/setup.tcl

load_stage $::env(VIEW_STAGE)

# Block every layer that the engine uses, leaving its pins open
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
mark_view $build_dir/$design.lef "abstract"
puts "wrote $build_dir/$design.lef"
