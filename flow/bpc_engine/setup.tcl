# Engine setup

set design bpc_engine
set build_dir $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)

set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# outline, derived for 54% utilization with the east column and its halos
set utilization_target 0.54
set row_height 0.27
set site_width 0.054
set core_margin 0.54
set core_rows 436
set core_sites 1638

# macro spacing
set macro_halo 2.0
set column_gap 1.08

# placement and scan
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_L
set scan_chains {{clk 3 0} {ring_clk 1 3}}
set sync_first_stage *sync.capture*

# spare cells, about 1% of the routed cells, in groups of one mix of RVT cells
# The kit has no mux cell, so AO22x1 with the group's inverter on its select forms the 2:1 mux.
set spare_groups 11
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
set spare_units {u_match.u_matcher.* u_match.u_inserter.* u_packer.*}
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
set signal_layers M2-M6
set clock_layers M4-M6
# Stop the router after this many iterations and route the nets around the faults left again, because the
# last few faults at pins did not move in further iterations.
set route_iterations 20
set pin_layer_horizontal M4
set pin_layer_vertical M5
# Pins stand at least ten tracks apart, because buses packed two tracks apart left router faults at the engine edge
set pin_spacing 10

# fill, in every flavor, because a gap takes the filler of its neighbours' implant
set filler_cells {}
foreach flavor $threshold_flavors {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Floorplan, row (release 1.0) or quad. The quad's settings replace the outline and memory spacing above.
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "row"}]
if {$floorplan ni {row quad}} {
  error "floorplan must be row or quad, not '$floorplan'"
}
if {[file exists flow/bpc_engine/$floorplan/setup.tcl]} {
  source flow/bpc_engine/$floorplan/setup.tcl
}
