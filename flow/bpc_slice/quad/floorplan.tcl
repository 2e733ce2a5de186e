# Slice macros, fences and pins of the quad floorplan, sourced by the floorplan stage
#
# Two rows of two engines face each other across the top strip: the north row in R0 and the south row in R180,
# so that every engine's link, clock, reset and scan pins face the strip. The ring runs u_engine0 to u_engine3
# north-west, north-east, south-east, south-west, each hop across the channel or the strip's east end.

# Round a y down to a whole number of M4 pitches, which puts an SRAM's pins on the M4 tracks
proc align_pin_row {y} {
  return [expr {floor(round($y * 1000) / 48) * 48 / 1000.0}]
}

# Place the engines around the strip
lassign [master_size bpc_engine] engine_width engine_height
set west_x [expr {$core_left + $side_column}]
set east_x [expr {$west_x + $engine_width + $engine_channel}]
set south_y $core_bottom
set north_y [expr {$core_bottom + $engine_height + $strip_height}]
set strip_bottom [expr {$south_y + $engine_height}]
set strip_top $north_y
set engine_places [dict create \
  u_engine0 [list $west_x $north_y R0] \
  u_engine1 [list $east_x $north_y R0] \
  u_engine2 [list $east_x $south_y R180] \
  u_engine3 [list $west_x $south_y R180]]
set engines {}
dict for {name place} $engine_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  lappend engines $name
}

# Keep the channel within its width. The placer moves an engine onto its pin grid by up to 0.048 um, so the east
# engine of each row is stepped back a grid at a time while its channel is wider.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {west east} {u_engine0 u_engine1 u_engine3 u_engine2} {
  set west_edge [[[$block findInst $west] getBBox] xMax]
  lassign [dict get $engine_places $east] x y orientation
  for {set step 0} {$step < 4} {incr step} {
    set channel [expr {[[[$block findInst $east] getBBox] xMin] - $west_edge}]
    if {$channel <= round($engine_channel * $unit)} {
      break
    }
    set x [expr {$x - 0.048}]
    [$block findInst $east] setPlacementStatus PLACED
    place_macro -macro_name $east -location [list $x $y] -orientation $orientation
  }
}

# Stand the staging SRAM in the west column and the output SRAM in the east column, each centred on the strip
# with its pins facing the engines. The gap between an SRAM and the engines holds no rows and carries its wires.
set staging [find_macros fakeram7_256x256 *staging*]
set output [find_macros fakeram7_256x256 *output*]
lassign [master_size fakeram7_256x256] sram_width sram_height
set sram_y [align_pin_row [expr {($strip_bottom + $strip_top - $sram_height) / 2}]]
place_macro -macro_name $staging -location [list [align_pin_column $core_left $sram_width MY] $sram_y] -orientation MY
set x [align_pin_column [expr {$core_right - $sram_width}] $sram_width R0 -1]
place_macro -macro_name $output -location [list $x $sram_y] -orientation R0

# Fix the macros in place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] at [$inst getLocation] [$inst getOrient], box [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]"
  }
}
puts [format "quad: strip %.3f to %.3f um, columns %.3f um, channel %.3f um" $strip_bottom $strip_top $side_column \
  $engine_channel]

# Fence the registers on each engine's link ports into a band of the strip against its own pins: the transmitter's
# over the half of the engine that holds the link inputs, and the receiver's over the half with the link outputs,
# which in R180 are the east and west halves
foreach engine $engines {
  set index [string index $engine end]
  set inst [$block findInst $engine]
  set box [$inst getBBox]
  if {[lindex [dict get $engine_places $engine] 2] eq "R0"} {
    set top [expr {$strip_top - $macro_halo}]
    set bottom [expr {$top - $link_band}]
  } else {
    set bottom [expr {$strip_bottom + $macro_halo}]
    set top [expr {$bottom + $link_band}]
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set input_x [[[$inst findITerm in_valid] getBBox] xMin]
  if {$input_x < $middle} {
    set halves [list tx [$box xMin] $middle rx $middle [$box xMax]]
  } else {
    set halves [list rx [$box xMin] $middle tx $middle [$box xMax]]
  }
  foreach {side left right} $halves {
    set region [odb::dbRegion_create $block link_${side}_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left [expr {round($bottom * $unit)}] $right [expr {round($top * $unit)}]
    set group [odb::dbGroup_create $region link_${side}_$index]
    set unit_prefix [expr {$side eq "tx" ? "u_dispatch.*" : "u_collect.*"}]
    set members 0
    foreach cell [$block getInsts] {
      foreach pattern $link_patterns {
        if {[string match $unit_prefix $pattern] && [string match [format $pattern $index] [$cell getName]]} {
          $group addInst $cell
          incr members
        }
      }
    }
    puts "fence link_${side}_$index: $members cells"
  }
}

# Fence the engines' reset register at the centre of the strip, between the four clock and reset pins
set centre_x [expr {round(($west_x + $engine_width + $engine_channel / 2) * $unit)}]
set centre_y [expr {round(($strip_bottom + $strip_top) / 2 * $unit)}]
set half [expr {round($reset_box / 2 * $unit)}]
set region [odb::dbRegion_create $block engine_reset]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] \
  [expr {$centre_y + $half}]
set group [odb::dbGroup_create $region engine_reset]
foreach inst [$block getInsts] {
  foreach pattern $reset_patterns {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      puts "fence engine_reset: [$inst getName]"
    }
  }
}

# Cut the rows around the macros with the narrow halo and place the taps, so that the gaps between the SRAMs and the
# engines hold rows. The buffers of the SRAM pins that face the gaps stand there: with no rows in the gaps, the
# repair on the routes strung up to 16 buffers on one write data net above the output SRAM, 120 ps too slow.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Keep the channel between the engine columns plain: remove the row pieces that lie in it, and the taps and end caps
# that no row holds any more
set channel_left [[[$block findInst u_engine0] getBBox] xMax]
set channel_right [[[$block findInst u_engine1] getBBox] xMin]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_left && [$box xMax] <= $channel_right} {
    odb::dbRow_destroy $row
    incr removed
  }
}
set row_boxes [lmap row [$block getRows] {$row getBBox}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $channel_left || [$box xMin] >= $channel_right} {
    continue
  }
  set held 0
  foreach row_box $row_boxes {
    if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] && [$box yMin] >= [$row_box yMin] &&
        [$box yMax] <= [$row_box yMax]} {
      set held 1
      break
    }
  }
  if {!$held} {
    odb::dbInst_destroy $inst
  }
}
puts "channel: $removed row pieces removed"

# Bring the clock and core reset in at the south-west corner
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_pin_x 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$clock_pin_x + 0.5}] 0] -force_to_die_boundary

# Put the ring beside the clock and scan along the south edge.
# The input stream enters the west edge above the staging SRAM, by the input logic that writes it, and the output
# stream leaves the east edge below the output SRAM, by the output logic that reads it.
set_io_pin_constraint -pin_names [get_ports ring_*] -region bottom:3-14
# The engines' own scan ports (bits 0 to 15) stand at the south mouth of the channel between the engine columns,
# which every engine's strip edge reaches, so that the north engines' scan wires run straight down the channel. Left
# anywhere on the south edge, u_engine1's scan_out[0] reached the slice's scan port around the south engines 29.8 ps
# over its 625 ps budget.
set engine_scan_ports {}
set other_scan_ports {}
foreach port [get_ports scan_*] {
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} [get_full_name $port] -> direction bit] && $bit < 16} {
    lappend engine_scan_ports $port
  } else {
    lappend other_scan_ports $port
  }
}
set channel_middle [expr {([[[$block findInst u_engine0] getBBox] xMax] + [[[$block findInst u_engine1] getBBox] xMin]) /
  2.0 / $unit}]
set_io_pin_constraint -pin_names $engine_scan_ports -region bottom:[expr {$channel_middle - 14}]-[expr {$channel_middle + 14}]
set_io_pin_constraint -pin_names $other_scan_ports -region bottom:14-[expr {$die_width - 14}]
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:[expr {$sram_y + $sram_height + 2}]-[expr {$die_height - 2}]
set_io_pin_constraint -pin_names [get_ports {s_axis_tdata*}] -group -order
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:2-[expr {$sram_y - 2}]
set_io_pin_constraint -pin_names [get_ports {m_axis_tdata*}] -group -order
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing -min_distance_in_tracks
