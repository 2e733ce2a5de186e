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

# Read the Liberty of one corner, or of several corners each under its own name (ss, ff).
# Cells come first because the first file sets the units.
proc read_timing_views {corners macro_libs} {
  set lib_dir $::platform_dir/lib/NLDM
  set options {}
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set options [list -corner [string tolower $corner]]
    }
    foreach flavor $::threshold_flavors {
      set vt ${flavor}VT
      # FF has two releases of some groups, and the later one lacks arcs of the earlier, so take the first.
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}$options [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
      }
      read_liberty {*}$options [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    foreach lib [macro_libs_of $corner $macro_libs] {
      read_liberty {*}$options $lib
    }
  }
}

# Return the macro views of one corner.
# A hardened block has a view per corner (NAME_ss.lib), which is swapped in, and the memories have one view only.
proc macro_libs_of {corner macro_libs} {
  set views {}
  foreach lib $macro_libs {
    lappend views [regsub {_ss\.lib$} $lib _[string tolower $corner].lib]
  }
  return $views
}

# Set the wire values of the platform.
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
}
