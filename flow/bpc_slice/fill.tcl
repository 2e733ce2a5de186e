# Slice fill

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/bpc_slice/setup.tcl

set ::clock_tree_built 1
load_stage eco

# Fill the gaps in the rows and join the fillers to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage fill
