# Stage databases

# Write the database and a DEF of a finished stage.
proc save_stage {stage} {
  file mkdir $::build_dir
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  puts "saved $::build_dir/$stage.odb"
}

# Reload a stage with one corner's timing views and the constraints.
proc load_stage {stage {corner SS}} {
  read_timing_views $corner $::macro_libs
  read_db $::build_dir/$stage.odb
  set_dont_use $::barred_cells
  read_sdc $::sdc_file
  set_wire_values
  puts "loaded $::build_dir/$stage.odb"
}

# Return the macros of one master whose names match a pattern, in name order.
proc find_macros {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Return the width and height of a master in microns.
proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$cell getWidth]) / $unit}] [expr {double([$cell getHeight]) / $unit}]]
}
