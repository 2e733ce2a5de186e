# Engine timing view

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/bpc_engine/setup.tcl

# Leave the port drivers out, because the model would count the clock port's driver into every arc
set corner $::env(CORNER)
set ::env(BPC_PORT_DRIVERS) 0
load_stage detail_place $corner
estimate_parasitics -placement

# Write one corner per session, so that no other corner's delays leak into the view
set view $build_dir/${design}_[string tolower $corner].lib
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $view
puts "wrote $view"
