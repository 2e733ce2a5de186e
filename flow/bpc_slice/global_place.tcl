# Slice global placement

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/bpc_slice/setup.tcl

load_stage power

# Spread the cells for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

# Repair slew, capacitance and fanout on the placed wires
estimate_parasitics -placement
repair_design

# Stitch the chains by location
stitch_scan_chains $scan_chains $sync_first_stage

save_stage global_place
