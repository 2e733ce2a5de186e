# Synthesis of one level

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# read the slow corner of the RVT and LVT cells
# SLVT stays out of synthesis, so that only repair adds it and the share can be counted.
foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# read the macros last, because the first library sets the units
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# bar cells the layout flow cannot use
# DFFHQx4 has no scan twin, and the scan swap replaces DFFHQN cells only.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# read the sources
set rtl_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_FILES)

# keep registers by name for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# synthesize and write stages for the equivalence check
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_checks -path_count 4 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
write_netlist $out_dir/synth.v

# count cells
set counts [dict create cells 0 logic 0 flops 0 buffers 0 inverters 0 ties 0 clock_gates 0 macros 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  dict incr counts cells
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || $name in $::env(SYNTH_BLACKBOXES)} {
    dict incr counts macros
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[string match DFF* $name]} {
    dict incr counts flops
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $name]} {
    dict incr counts ties
  } else {
    if {[get_property $cell is_inverter]} {
      dict incr counts inverters
    }
    dict incr counts logic
  }
}
set report [open $out_dir/counts.txt w]
dict for {kind count} $counts {
  puts $report "$kind $count"
  puts "count $kind $count"
}
close $report
