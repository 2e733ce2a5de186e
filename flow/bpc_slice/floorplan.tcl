# Slice floorplan

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/bpc_slice/setup.tcl

read_physical_views $macro_lefs
read_timing_views SS $macro_libs
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_dont_use $barred_cells

# Size the outline from the row and site counts
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Place the engines, memories, fences and pins as the floorplan lays them out
source flow/bpc_slice/$floorplan/floorplan.tcl

# Swap the flops for scan flops
swap_scan_flops scan_en

save_stage floorplan
