# Engine floorplan

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/bpc_engine/setup.tcl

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

# Find the memories by master and name
set history_banks [find_macros fakeregfile_64x64]
set head_table [find_macros fakeregfile_128x64 *head*]
set chain_banks [find_macros fakeregfile_128x64 *chain*]
set token_buffers [find_macros fakeregfile_128x64 *token*]
set code_table [find_macros fakeram_256x64]
lassign [master_size fakeregfile_64x64] bank_width bank_height
lassign [master_size fakeregfile_128x64] table_width table_height
lassign [master_size fakeram_256x64] code_width code_height

# Place the memories as the floorplan lays them out
source flow/bpc_engine/$floorplan/memories.tcl

# Fix the macros and block placement in their halos, which global placement would otherwise fill
set block [ord::get_db_block]
set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    puts "macro [$inst getName] at [$inst getLocation] [$inst getOrient]"
  }
}

# Cut the rows around the macros and place the taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Level the ring ports on the west and east edges, below the east column.
# Both sides take the same tracks, so that neighbouring engines join with straight wires.
set track_pitch 0.048
set track_offset 0.012
set ring_bottom 1.5
set ring_ports {valid data[0] data[1] data[2] data[3] data[4] data[5] data[6] data[7]}
set index 0
foreach port $ring_ports {
  set y [expr {$track_offset + $track_pitch * (round($ring_bottom / $track_pitch) + 4 * $index)}]
  place_pin -pin_name ring_in_$port -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name ring_out_$port -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary
  incr index
}

# Put the link input in the west half and the link output in the east half of the south edge.
# Clocks, resets and scan sit between them.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports in_*] -region bottom:2-[expr {$middle - 6}]
set_io_pin_constraint -pin_names [get_ports {in_data*}] -group -order
set_io_pin_constraint -pin_names [get_ports {clk rst_n ring_clk ring_rst_n scan_*}] \
  -region bottom:[expr {$middle - 6}]-[expr {$middle + 6}]
set_io_pin_constraint -pin_names [get_ports out_*] -region bottom:[expr {$middle + 6}]-[expr {$die_width - 2}]
set_io_pin_constraint -pin_names [get_ports {out_data*}] -group -order
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing -min_distance_in_tracks

# Swap the flops for scan flops
swap_scan_flops scan_en

# Report the utilization and the core width that would give the target at this height
set used 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set used [expr {$used / $unit / $unit}]
set target_sites [expr {int(ceil($used / $utilization_target / $core_height / $site_width))}]
puts [format "utilization %.1f%% of the core, %.0f um2 of cells, taps and macros" \
  [expr {100.0 * $used / ($core_width * $core_height)}] $used]
puts [format "core for %.0f%% before placement repair: %d sites (%.3f um) by %d rows" \
  [expr {100 * $utilization_target}] $target_sites [expr {$target_sites * $site_width}] $core_rows]

save_stage floorplan
