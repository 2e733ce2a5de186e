# Slice global route

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/bpc_slice/setup.tcl

set ::clock_tree_built 1
load_stage clock_tree {SS FF}

# Route on M2 to M7, below the supply straps on M8 and M9, and keep the clock trunks on M4 and above
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Time on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair what the routes changed and route the touched nets again
global_route -start_incremental
repair_limits_all_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_hold_in_shift
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt

save_stage global_route

estimate_parasitics -global_routing
report_stage_timing
