# Engine metal ECO on the released final layout

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/common/spares.tcl
source flow/bpc_engine/setup.tcl

# The change lands on the signed-off layout, after the closing repairs and fill, where no repair may follow
if {$eco_mode ne "metal"} {
  eco_stop "a change of the released final layout runs in metal mode only"
}
set ::clock_tree_built 1
load_stage release {SS FF}
foreach stale {final.odb final.def final.v} {
  file delete $build_dir/$stale
}

# Route on the layers of detailed routing, with a report of the stage's own
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports
set drc_report $build_dir/reports/eco_drc.rpt

# Time the release in both modes, for the comparison in the log
puts "eco: release timing"
eco_time_modes

# Apply the change list and route the nets that it touched
eco_apply_changes $drc_report

# Time both modes at both corners, and stop on any violation
set violations [eco_time_modes]
if {[llength $violations]} {
  eco_stop "[join $violations {, }], and only a repair in the base layers would mend that"
}

# Write the changed layout as the engine's final one, and its netlist without the fillers
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage final
write_verilog -remove_cells $filler_cells $build_dir/final.v
puts "wrote $build_dir/final.v"
write_spare_report final $build_dir/spares.txt
report_stage_timing
