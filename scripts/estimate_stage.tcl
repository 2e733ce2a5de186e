# Estimated parasitics of a layout stage

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/$::env(LEVEL)/setup.tcl

set stage $::env(ESTIMATE_STAGE)
set out_dir $::env(ESTIMATE_DIR)
file mkdir $out_dir

# Load the stage, with propagated clocks once a tree exists
set ::clock_tree_built [expr {$stage ni {floorplan power global_place detail_place}}]
load_stage $stage

# Estimate from the global routes where the stage has them, else from the placement
set spef $out_dir/$design.spef
if {$stage in {floorplan power global_place detail_place clock_tree}} {
  estimate_parasitics -placement -spef_file $spef
} else {
  estimate_parasitics -global_routing -spef_file $spef
}
puts "estimate: wrote $spef"

# Write the netlist that the estimate belongs to
write_verilog $out_dir/$design.v
puts "estimate: wrote $out_dir/$design.v"
