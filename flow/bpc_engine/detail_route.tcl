# Engine detailed route

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/bpc_engine/setup.tcl

set ::clock_tree_built 1
load_stage global_route {SS FF}

# Route on the global guides
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports
set drc_report $build_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_iterations
route_violations_again $drc_report

# Repair hold on the extracted wires, because the estimates of global routing left the memory inputs short
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
repair_hold_in_shift
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_iterations
route_violations_again $drc_report

save_stage detail_route

# Time on the extracted wires of this session only
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing
