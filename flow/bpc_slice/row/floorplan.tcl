# Slice macros, fences and pins of the row floorplan, sourced by the floorplan stage

# Line up the engines along the north edge, centred, all in R0
set engines [find_macros bpc_engine]
lassign [master_size bpc_engine] engine_width engine_height
set row_width [expr {[llength $engines] * $engine_width + ([llength $engines] - 1) * $engine_channel}]
set side_sites [expr {round(($die_width - $row_width) / 2 / $site_width) - round($core_margin / $site_width)}]
set x [expr {$core_left + $side_sites * $site_width}]
set y [expr {$core_top - $engine_height}]
foreach engine $engines {
  place_macro -macro_name $engine -location [list $x $y] -orientation R0
  set x [expr {$x + $engine_width + $engine_channel}]
}
set strip_top [expr {$y - $macro_halo}]

# Stand the staging SRAM at the strip's west end, mirrored so that its pins face the input and dispatch logic.
# The stream ports cross it on M6, because its pins facing the edge crowded the input logic into the narrow column.
set staging [find_macros fakeram7_256x256 *staging*]
set output [find_macros fakeram7_256x256 *output*]
lassign [master_size fakeram7_256x256] sram_width sram_height
set x [align_pin_column [expr {$core_left + $stream_column}] $sram_width MY]
place_macro -macro_name $staging -location [list $x $core_bottom] -orientation MY

# Stand the output SRAM at the east end, pins facing the collect and output logic
set x [align_pin_column [expr {$core_right - $stream_column - $sram_width}] $sram_width R0 -1]
place_macro -macro_name $output -location [list $x $core_bottom] -orientation R0

# Fix the macros in place
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] at [$inst getLocation] [$inst getOrient]"
  }
}

# Fence the registers on each engine's link ports into the strip below it
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
foreach engine $engines {
  set index [lsearch $engines $engine]
  set left [lindex [[$block findInst $engine] getLocation] 0]
  set region [odb::dbRegion_create $block link_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left [expr {round(($strip_top - $link_band) * $unit)}] \
    [expr {$left + round($engine_width * $unit)}] [expr {round($strip_top * $unit)}]
  set group [odb::dbGroup_create $region link_$index]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $link_patterns {
      if {[string match [format $pattern $index] [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
  }
  puts "fence link_$index: $members cells"
}

# Cut the rows around the macros and place the taps.
# The wide side halo leaves the engine channels without rows, so they carry wires only.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $engine_halo_x \
  -halo_width_y $macro_halo

# Bring the clock and core reset in at the south-west corner
place_pin -pin_name clk -layer $pin_layer_vertical -location {2.0 0} -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location {2.5 0} -force_to_die_boundary

# Put the ring beside the clock, scan along the south, and the streams on the west and east edges in the strip
set_io_pin_constraint -pin_names [get_ports ring_*] -region bottom:3-14
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:14-[expr {$die_width - 14}]
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:2-[expr {$strip_top - 2}]
set_io_pin_constraint -pin_names [get_ports {s_axis_tdata*}] -group -order
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:2-[expr {$strip_top - 2}]
set_io_pin_constraint -pin_names [get_ports {m_axis_tdata*}] -group -order
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing -min_distance_in_tracks
