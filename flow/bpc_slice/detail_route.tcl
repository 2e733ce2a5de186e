# Slice detailed route

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/bpc_slice/setup.tcl

set ::clock_tree_built 1
load_stage global_route {SS FF}

# Route on the global guides
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports
set drc_report $build_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_iterations
route_violations_again $drc_report

save_stage detail_route

# Time on the extracted wires of this session only
time_extracted_routes
report_stage_timing
