# Engine ECO

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/bpc_engine/setup.tcl

set ::clock_tree_built 1
load_stage detail_route {SS FF}
file delete $build_dir/eco.odb $build_dir/eco.def

# Apply the change list and route the nets that it touched
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports
set drc_report $build_dir/reports/eco_drc.rpt
eco_apply_changes $drc_report

# Repair on the extracted routes in all mode only, because repair adds and resizes cells in the base layers.
# The estimates of global routing left the memory inputs short of hold and the long scan enable nets slow.
if {$eco_mode eq "all"} {
  repair_routed_in_modes $drc_report
  route_violations_again $drc_report
}

# Time both modes at both corners, and stop a metal-mode change on any violation
set violations [eco_time_modes]
if {[llength $violations]} {
  if {$eco_mode eq "metal"} {
    eco_stop "[join $violations {, }]; a repair would change the base layers"
  }
  puts "eco: violations left after repair: [join $violations {, }]"
}

save_stage eco
report_stage_timing
