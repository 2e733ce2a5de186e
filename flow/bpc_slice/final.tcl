# Slice final layout

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/spares.tcl
source flow/bpc_slice/setup.tcl

set ::clock_tree_built 1
load_stage fill

# Check the finished layout
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the layout and the netlist without the fillers, which have no function
save_stage final
write_verilog -remove_cells $filler_cells $build_dir/final.v
puts "wrote $build_dir/final.v"

# Count the spare cells apart from the function cells
write_spare_report final $build_dir/spares.txt
