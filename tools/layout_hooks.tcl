# Layout hooks

# Put the extracted parasitics of the routed design into timing at once
proc time_extracted_routes {} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
}

# Repair slew and capacitance on every net, the nets of ports under case analysis included
proc repair_limits_all_nets {args} {
  repair_design -case_ports {*}$args
}

# Repair on the extracted routes: limits, setup unless hold_only, and hold, each round routed and extracted again
proc repair_extracted_routes {drc_report hold_only} {
  set options [list \
    -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -design_args [list -case_ports -slew_margin $::slew_margin] \
    -route_args [list -output_drc $drc_report -droute_end_iter $::route_iterations]]
  if {!$hold_only} {
    lappend options -setup_margin $::setup_margin
  }
  repair_routed_timing {*}$options
}

# Route in detail with antenna violations cured by metal alone, so that the router adds no cell
proc route_metal_only {args} {
  detailed_route -bridge_antennas {*}$args
}
