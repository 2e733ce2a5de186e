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
set core_sites 1581

# macro spacing
set macro_halo 2.0
set column_gap 1.08

# routing
set signal_layers M2-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# placement and scan
set place_density 0.60
set scan_chains {{clk 3 0} {ring_clk 1 3}}
set sync_first_stage *sync.capture*
