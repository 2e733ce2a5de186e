# Slice settings of the quad floorplan, read after the row settings in flow/bpc_slice/setup.tcl

# The layout stages read the slice's constraints with the quad's guard on the engines' link budgets
# (flow/bpc_slice/quad/layout.sdc); the exported constraints and the timing views are written from the slice's
# constraints alone
set view_sdc_file $sdc_file
set sdc_file flow/bpc_slice/quad/layout.sdc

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

# Each engine's link registers are fenced in a band of the strip against its own pins, the transmitter's held word
# among them. Left free, the four held words went to the staging SRAM in the south-west column, and the beat select
# from in_ready ran there and back: u_engine2's in_ready missed its 850 ps budget by 79 ps.
set link_band 10.0
lappend link_patterns u_dispatch.u_tx%d.held_* u_dispatch.u_tx%d.u_held_gate*

# The receiver's payload state and payload queue are fenced with its out_ready for the same reason: left free they
# went to the output SRAM in the east column, and out_valid of u_engine3 reached out_ready through them 30 ps over
# the budget. The gathered words stay free beside the SRAM, so that the payloads cross the strip as 64-bit beats.
lappend link_patterns u_collect.u_rx%d.in_payload* u_collect.u_rx%d.descriptor* u_collect.u_rx%d.word_count* \
  u_collect.u_rx%d.gather_position* u_collect.u_rx%d.pending* u_collect.u_rx%d.region_used* \
  u_collect.u_rx%d.u_payload_fifo*

# The register that drives the four engines' core reset stands at the centre of the strip, because from the
# synchronizer at the south-west corner it reached the east engines 120 ps over their 625 ps input budget
set reset_patterns {engine_rst_n*}
set reset_box 8.0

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

# Spare groups: the top's flops spread along the strip and both columns, and 24 groups of the release mix reach
# every one of them, about 1% of the top's cells.
set spare_groups 24

# Sites cover the centre of every register group as well as its flops, because the placer splits the collect
# units' gather registers between the strip and the east column, and their centres lie between
set spare_cover_registers 1
