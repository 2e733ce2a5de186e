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
set stream_column 20.0
set link_band 24.0
set link_patterns {u_dispatch*tx%d* u_collect*rx%d*}

# routing
set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# placement and scan
set place_density 0.60
set scan_chains {{clk 3 16} {ring_clk 1 19}}
set sync_first_stage *sync.capture*
