# Slice parasitics and constraints

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/bpc_slice/setup.tcl

# Write the constraints from the slice's own constraints, so that no layout guard of the quad enters the session
if {[info exists view_sdc_file]} {
  set ::sdc_file $view_sdc_file
}

set ::clock_tree_built 1
load_stage final

# Write the extracted parasitics of the routed layout
time_extracted_routes
write_spef $build_dir/${design}.spef
puts "wrote $build_dir/${design}.spef"

# Write the constraints of each mode as the layout resolves them
foreach mode {func shift} {
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  set ::BPC_MODE $mode
  read_sdc $::sdc_file
  write_sdc $build_dir/${design}_$mode.sdc
  mark_view $build_dir/${design}_$mode.sdc "constraints of mode $mode"
  puts "wrote $build_dir/${design}_$mode.sdc"
}
