# Engine memories of the row floorplan, sourced by the floorplan stage

# Stack the head table and history banks on the west edge, pins facing east.
# Every memory is set a few nanometres off its place, so that M5 tracks pass between its pins and not over them.
# Vias dropped onto the pins of the 128x64 register files came within spacing of their M4 supply bars,
# which end 0.048 um from the edge, level with some of the pins.
set west_column [align_pin_column $core_left $table_width MY]
set y [expr {$core_top - $table_height}]
place_macro -macro_name $head_table -location [list $west_column $y] -orientation MY
foreach bank [lreverse $history_banks] {
  set y [expr {$y - $column_gap - $bank_height}]
  place_macro -macro_name $bank -location [list $west_column $y] -orientation MY
}

# Stand the chain banks on the north edge, pins facing each other across the chain walker.
# Rows between the head table and the first bank hold the logic at the head table's pins.
set head_logic_width 12.0
set walker_width 14.0
set y [expr {$core_top - $table_height}]
set x [align_pin_column [expr {$west_column + $table_width + 2 * $macro_halo + $head_logic_width}] $table_width MY]
place_macro -macro_name [lindex $chain_banks 0] -location [list $x $y] -orientation MY
set x [align_pin_column [expr {$x + $table_width + 2 * $macro_halo + $walker_width}] $table_width R0]
place_macro -macro_name [lindex $chain_banks 1] -location [list $x $y] -orientation R0

# Stack the token buffers and the code table on the east edge, pins facing the packer
set table_x [align_pin_column [expr {$core_right - $table_width}] $table_width R0 -1]
set code_x [align_pin_column [expr {$core_right - $code_width}] $code_width R0 -1]
set y [expr {$core_top - $table_height}]
place_macro -macro_name [lindex $token_buffers 1] -location [list $table_x $y] -orientation R0
set y [expr {$y - $column_gap - $code_height}]
place_macro -macro_name $code_table -location [list $code_x $y] -orientation R0
set y [expr {$y - $column_gap - $table_height}]
place_macro -macro_name [lindex $token_buffers 0] -location [list $table_x $y] -orientation R0
set east_column_bottom $y
