# ASAP7 views and corners

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threshold_flavors {R L SL}

# Bar the cells that synthesis bars. Scan flops and clock gates come only from the netlist and the scan swap.
set barred_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG* DFFHQx4_* DFFLQ*}

# Read the technology, the cells of every flavor and the named macros.
proc read_physical_views {macro_lefs} {
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor $::threshold_flavors {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Read one corner's Liberty, cells first because the first file sets the units.
proc read_timing_views {corner macro_libs} {
  set lib_dir $::platform_dir/lib/NLDM
  foreach flavor $::threshold_flavors {
    set vt ${flavor}VT
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Set the wire values of the platform.
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
}
