# Slice timing view

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/bpc_slice/setup.tcl

# Leave the port drivers out, because the model would count the clock port's driver into every arc
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set ::env(BPC_PORT_DRIVERS) 0

# Propagate the clocks once the tree is built, so that the view carries the slice's insertion delay
# Write the view from the slice's own constraints
if {[info exists ::view_sdc_file]} {
  set ::sdc_file $::view_sdc_file
}

set ::clock_tree_built [expr {$stage ni {global_place detail_place}}]
load_stage $stage $corner
if {$stage in {detail_route fill final}} {
  time_extracted_routes
} else {
  estimate_parasitics -placement
}

# Write one corner per session, so that no other corner's delays leak into the view
set view $build_dir/${design}_[string tolower $corner].lib
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $view
mark_view $view "timing view at $corner"
puts "wrote $view"

# Report the clock arrivals inside the slice at this corner
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
