# Slice setup

set design bpc_slice
set build_dir $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
set engine_dir $::env(ENGINE_DIR)

set macro_lefs [list $platform_dir/lef/fakeram7_256x256.lef $engine_dir/bpc_engine.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram7_256x256.lib $engine_dir/bpc_engine_ss.lib]

# outline, a 2:1 rectangle over the engine row and the strip
set row_height 0.27
set site_width 0.054
set core_margin 1.08
set core_rows 770
set core_sites 7740

# engine row and strip
set engine_channel 11.988
# The side halo is wider than half a channel and than the side margins, so neither holds rows.
set engine_halo_x 7.0
set macro_halo 2.0
set stream_column 8.0
set link_band 24.0
# Only the registers on each engine's link ports are fenced under it. The 256-bit word registers stay free, so
# the staging read data and the gathered payloads cross the strip as 64-bit beats, not as whole words.
set link_patterns {u_dispatch.u_tx%d.in_* u_dispatch.u_tx%d.u_out_gate* u_collect.u_rx%d.out_ready*}

# pitches of the upper straps, M7 and the bump layers M8 and M9
set strap_pitch_m7 5.4
set strap_pitch_top 10.0
set strap_offset_top 3.0

# placement and scan
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_L
set scan_chains {{clk 3 16} {ring_clk 1 19}}
set sync_first_stage *sync.capture*

# spare cells, about 1% of the routed cells, in groups of one mix of RVT cells
# The kit has no mux cell, so AO22x1 with the group's inverter on its select forms the 2:1 mux.
set spare_groups 17
set spare_mix {
  nand2 NAND2xp5 nor2 NOR2xp33 aoi21 AOI21xp5 oai21 OAI21xp5 inv1 INVx1 inv2 INVx2
  buf2 BUFx2 buf4 BUFx4 buf6 BUFx6f delay1 HB1xp67 delay2 HB2xp67 mux AO22x1
  flop1 SDFHx1 flop2 SDFHx1
}
set spare_tie TIELOx1
set spare_tie_fanout 16
set spare_flavor R
# Every flop of these units must lie within the reach of a group. Sites are chosen within a shorter cover,
# so that legalization and repair leave the reach met.
set spare_units {u_dispatch.* u_collect.* u_output.*}
set spare_reach 30.0
set spare_cover 25.0

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 70

# repair after the tree and after global routing
set setup_margin 10
set hold_margin 5
set slew_margin 10

# routing
set signal_layers M2-M7
set clock_layers M4-M7
# Stop the router after this many iterations and route the nets around the faults left again, because the
# last few faults at pins did not move in further iterations.
set route_iterations 15
set pin_layer_horizontal M4
set pin_layer_vertical M5
# Pins stand at least ten tracks apart, because buses packed two tracks apart left router faults at the engine edge
set pin_spacing 10

# fill, in every flavor, because a gap takes the filler of its neighbours' implant
set filler_cells {}
foreach flavor $threshold_flavors {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Floorplan, row (release 1.0) or quad. The quad's settings replace the outline and spacing above.
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "row"}]
if {$floorplan ni {row quad}} {
  error "floorplan must be row or quad, not '$floorplan'"
}
if {[file exists flow/bpc_slice/$floorplan/setup.tcl]} {
  source flow/bpc_slice/$floorplan/setup.tcl
}
