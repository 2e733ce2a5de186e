# Stage databases

source tools/layout_hooks.tcl

# Write the database and a DEF of a finished stage.
proc save_stage {stage} {
  file mkdir $::build_dir
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  puts "saved $::build_dir/$stage.odb"
}

# Reload a stage with the timing views of one or more corners and the constraints.
proc load_stage {stage {corners SS}} {
  read_timing_views $corners $::macro_libs
  read_db $::build_dir/$stage.odb
  set_dont_use $::barred_cells

  # Free the delay cells for hold repair, which the platform's pattern for weak cells also bars
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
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

# Hold the net between each port and its buffer, so that later repairs may resize a port buffer but never
# replace or remove it. Setup repair once removed the buffer of an input, which left the port on logic.
proc hold_port_buffers {} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "port buffers held on $held nets"
}

# Report slack, limits, area and the clock arrivals of a stage, over every corner loaded.
proc report_stage_timing {} {
  report_design_area
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_clock_latency -digits 1
  report_clock_skew -digits 1
  report_clock_skew -hold -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
}

# Return a memory's x, moved by less than one M5 pitch towards direction (1 east, -1 west), so that its pin column
# (0.024 um wide, at the west edge, or at the east edge when mirrored) lies midway between two M5 tracks.
proc align_pin_column {x width orientation {direction 1}} {
  set pitch 48
  set offset 12
  set left [expr {round($x * 1000)}]
  if {$orientation eq "MY"} {
    set centre [expr {$left + round($width * 1000) - 12}]
  } else {
    set centre [expr {$left + 12}]
  }
  set shift [expr {($offset + $pitch / 2 - $centre) % $pitch}]
  if {$direction < 0 && $shift > 0} {
    set shift [expr {$shift - $pitch}]
  }
  return [expr {($left + $shift) / 1000.0}]
}

# Return the signal nets named in a router violation report, with every net whose wire comes within a micron of one.
proc nets_at_violations {report} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file

  # Collect the named nets and the places
  set nets {}
  set boxes {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    lappend boxes [list [expr {round(($x0 - 1) * $unit)}] [expr {round(($y0 - 1) * $unit)}] \
      [expr {round(($x1 + 1) * $unit)}] [expr {round(($y1 + 1) * $unit)}]]
  }
  if {![llength $boxes]} {
    return $nets
  }

  # Add the neighbours, so that the router has room to move
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [lsearch -exact $nets $net] >= 0} {
      continue
    }
    set area [$wire getBBox]
    if {$area eq "NULL" || $area eq ""} {
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$area xMin] <= $x1 && [$area xMax] >= $x0 && [$area yMin] <= $y1 && [$area yMax] >= $y0} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Route the nets at the violations of a router report again from scratch, with other random choices,
# until none are left or five rounds have passed.
proc route_violations_again {report} {
  for {set round 1} {$round <= 5} {incr round} {
    set nets [nets_at_violations $report]
    if {![llength $nets]} {
      puts "route clean"
      return
    }
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "round $round: routing [llength $nets] nets again"
    detailed_route -output_drc $report -verbose 1 -or_seed $round -droute_end_iter $::route_iterations
  }
  puts "route left with violations, see $report"
}

# Repair hold in shift mode as well, then return to the functional constraints.
# In func the SDC holds scan_en at 0, which leaves the scan enable and the scan data inputs without hold checks.
proc repair_hold_in_shift {} {
  unset_case_analysis [get_ports scan_en]
  set ::BPC_MODE shift
  read_sdc $::sdc_file
  repair_timing -hold -hold_margin $::hold_margin
  set ::BPC_MODE func
  read_sdc $::sdc_file
}

# Repair on the extracted routes in func, then limits and hold in shift, and return to func
proc repair_routed_in_modes {drc_report} {
  repair_extracted_routes $drc_report 0
  unset_case_analysis [get_ports scan_en]
  set ::BPC_MODE shift
  read_sdc $::sdc_file
  repair_extracted_routes $drc_report 1
  set ::BPC_MODE func
  read_sdc $::sdc_file
}

# Replace the writer's own first line of a view with the project's, so that a committed copy names the flow step
# that made it. The tool and its version stand in tools/README.rst.
proc mark_view {path step} {
  set file [open $path]
  set text [read $file]
  close $file
  set newline [string first "\n" $text]
  set first [string range $text 0 [expr {$newline - 1}]]
  if {![string match *generated-by:* $first]} {
    error "mark_view: $path does not begin with a generated-by line"
  }
  set line "generated-by: Turbot-BPC layout flow, $step of $::design"
  if {[string match /\** $first]} {
    set line "/* $line */"
  } else {
    set line "# $line"
  }
  set file [open $path w]
  puts -nonewline $file "$line[string range $text $newline end]"
  close $file
}
