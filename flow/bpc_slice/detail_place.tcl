# Slice detailed placement

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/bpc_slice/setup.tcl

load_stage global_place

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place

# Time the placed slice at SS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
