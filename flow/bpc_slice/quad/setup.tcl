# Slice settings of the quad floorplan, read after the row settings in flow/bpc_slice/setup.tcl

# Outline: two rows of two engines (136.782 x 77.760 um, 288 rows each) around a top strip, a plain channel
# between the engine columns and a side column at each end, in a 2:1 rectangle. With a strip of s, the core is
# 2 * 77.760 + s high and 2 * 136.782 + 11.988 + 2 * c wide, so 2:1 gives c = s + 13.824 um, and a strip of
# n rows takes 576 + n rows and 5,800 + 10 n sites. The strip of 108 rows (29.16 um) gives columns of 42.984 um
# and 373.68 x 186.84 um (69,818 um2). It was set from the global route's congestion, because the mouths of the
# gaps beside the SRAMs and the middle of the strip overflowed more with less. STRIP_ROWS builds another strip.
set strip_rows [expr {[info exists ::env(STRIP_ROWS)] ? $::env(STRIP_ROWS) : 108}]
set core_rows [expr {576 + $strip_rows}]
set core_sites [expr {5800 + 10 * $strip_rows}]
set engine_channel 11.988
set strip_height [expr {$strip_rows * 0.27}]
set side_column [expr {$strip_height + 13.824}]

# Each engine's link registers are fenced in a band of the strip against its own pins.
set link_band 10.0

# clock pin at the south-west corner
set clock_pin_x 2.0

# Stream pins stand six tracks apart, so that each stream fits the edge beside its column's logic
set pin_spacing 6

# Denser upper straps, because the quad draws the row's power from less area through the same bump pitch.
# VDD and VSS straps alternate 2.7 um apart on M8 and M9, which leaves the 1.0 um that wide straps need between
# them (2.5 um left 0.9 um, and the router marked every pair).
set strap_pitch_m7 4.32
set strap_pitch_top 5.4
set strap_offset_top 1.5

# Spare groups: the top's flops spread along the strip and both columns, and 20 groups of the release mix reach
# every one of them, about 1% of the top's cells.
set spare_groups 20
