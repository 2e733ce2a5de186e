# Engine memories of the quad floorplan, sourced by the floorplan stage
#
# The engine's south edge faces the slice's strip, so the memories stand along the north edge and the two short
# edges, and the logic fills the south half, by its pins. From west to east:
#   west column: head table over history bank 0, pins east
#   pin band:    logic of the head table and both history banks
#   history bank 1, pins west; back gap
#   chain bank 0, pins east; chain walker; chain bank 1, pins west (the chain banks face each other)
#   back gap; code table, pins east
#   pin band:    packer logic of the code table and the token buffers
#   east column: token buffer 1 over token buffer 0, pins west
#
# Each memory's x puts its pins between M5 tracks (align_pin_column), and its y is a whole number of M4 pitches,
# so that every pin is centred on an M4 track. In the row floorplan the chain banks stood 0.036 um off the M4
# tracks, and the router left violations at their pin edges.

# Round a y down to a whole number of M4 pitches (0.048 um), which puts the memories' pins on the M4 tracks
proc align_pin_row {y} {
  return [expr {floor(round($y * 1000) / 48) * 48 / 1000.0}]
}

# Place one memory and return the x of its east edge
proc place_memory {inst x y orientation width} {
  place_macro -macro_name $inst -location [list $x [align_pin_row $y]] -orientation $orientation
  return [expr {$x + $width}]
}

# West column, from the north-west corner down
set x [align_pin_column $core_left $table_width MY]
set y [expr {$core_top - $table_height}]
set east [place_memory $head_table $x $y MY $table_width]
set y [expr {[align_pin_row $y] - $column_gap - $bank_height}]
place_memory [lindex $history_banks 0] $x $y MY $bank_width

# History bank 1 across the pin band, then the chain banks across the walker
set x [align_pin_column [expr {$east + $pin_band}] $bank_width R0]
set east [place_memory [lindex $history_banks 1] $x [expr {$core_top - $bank_height}] R0 $bank_width]
set x [align_pin_column [expr {$east + $back_gap}] $table_width MY]
set east [place_memory [lindex $chain_banks 0] $x [expr {$core_top - $table_height}] MY $table_width]
set x [align_pin_column [expr {$east + $pin_band}] $table_width R0]
set east [place_memory [lindex $chain_banks 1] $x [expr {$core_top - $table_height}] R0 $table_width]

# Code table, pins east, facing the east column across the packer's pin band
set x [align_pin_column [expr {$east + $back_gap}] $code_width MY]
set code_east [place_memory $code_table $x [expr {$core_top - $code_height}] MY $code_width]

# East column, from the north-east corner down
set x [align_pin_column [expr {$core_right - $table_width}] $table_width R0 -1]
set y [expr {$core_top - $table_height}]
place_memory [lindex $token_buffers 1] $x $y R0 $table_width
set y [expr {[align_pin_row $y] - $column_gap - $table_height}]
place_memory [lindex $token_buffers 0] $x $y R0 $table_width
puts [format "quad memories: packer pin band %.3f um between the code table and the east column" [expr {$x - $code_east}]]
