# ECO stage

# mode and change list, from make
set eco_mode all
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) ne ""} {
  set eco_mode $::env(ECO_MODE)
}
if {$eco_mode ni {metal all}} {
  error "ECO_MODE must be metal or all, not $eco_mode"
}
set eco_changes ""
if {[info exists ::env(ECO_CHANGES)]} {
  set eco_changes [string trim $::env(ECO_CHANGES)]
}

# what the change list has done so far
set eco_touched_nets {}
set eco_new_cells {}
set eco_resized_cells {}
set eco_serial 0

# Print the reason and end the stage with an error, before anything is saved.
proc eco_stop {reason} {
  puts "eco: STOP ($::eco_mode mode): $reason"
  exit 1
}

proc eco_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_stop "no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    eco_stop "no net $name"
  }
  return $net
}

# Return the pin of a name INSTANCE/PIN.
proc eco_pin {path} {
  set slash [string last / $path]
  if {$slash < 0} {
    eco_stop "$path is not a pin, INSTANCE/PIN"
  }
  set inst [eco_instance [string range $path 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    eco_stop "no pin $path"
  }
  return $iterm
}

# Return the signal pins of an instance, clock pins included.
proc eco_signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc eco_is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Return whether a net is driven by a tie cell.
proc eco_is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc eco_touch {net} {
  set name [$net getName]
  if {[lsearch -exact $::eco_touched_nets $name] < 0} {
    lappend ::eco_touched_nets $name
  }
}

# Connect a pin to a net, or leave it open when the net is NULL, and note both nets as touched.
# Spares, tie cells and tie nets are dont_touch, so that repair leaves them, and the mark is lifted for the edit.
proc eco_wire {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    eco_touch $old
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    eco_touch $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Return the input names and the output functions of a master, which a resize must keep.
proc eco_function {master} {
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT"} {
      set library_pin [lindex [get_lib_pins */[$master getName]/$pin] 0]
      lappend outputs "$pin=[get_property $library_pin function]"
    } else {
      lappend inputs $pin
    }
  }
  return [list [lsort $inputs] [lsort $outputs]]
}

# Return whether a master is a buffer or a delay cell: one input, and an output that follows it.
proc eco_is_buffer {master} {
  lassign [eco_function $master] inputs outputs
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return 0
  }
  return [string match "*=$inputs" [lindex $outputs 0]]
}

# Stop unless a spare is free: every input on a tie net and every output open.
proc eco_check_free_spare {spare} {
  if {![eco_is_spare $spare]} {
    eco_stop "[$spare getName] is not a spare cell (spare_*)"
  }
  foreach iterm [eco_signal_pins $spare] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      eco_stop "spare [$spare getName] is in use, it drives [$net getName]"
    }
    if {[$iterm isInputSignal] && !([eco_is_tie_net $net])} {
      eco_stop "spare [$spare getName] is in use or not tied, pin [[$iterm getMTerm] getName]"
    }
  }
}

# Return the distance in microns between two instances.
proc eco_distance {first second} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($unit)}]]
}

# Change list: give an instance another master of the same function.
# In metal mode the target must be a free spare instance: the function moves onto it, and the old cell keeps its
# place with its inputs tied and its output open.
proc eco_resize {name target} {
  set inst [eco_instance $name]
  set master [$inst getMaster]
  set new_master [[ord::get_db] findMaster $target]

  # Swap the master in place
  if {$new_master ne "NULL"} {
    if {$::eco_mode eq "metal"} {
      eco_stop "eco_resize $name $target: metal mode changes no master, name a free spare of the size instead"
    }
    if {[eco_function $master] ne [eco_function $new_master]} {
      eco_stop "eco_resize $name: $target has another function than [$master getName]"
    }
    $inst swapMaster $new_master
    lappend ::eco_resized_cells $inst
    foreach iterm [eco_signal_pins $inst] {
      if {[$iterm getNet] ne "NULL"} {
        eco_touch [$iterm getNet]
      }
    }
    puts "eco: resized $name from [$master getName] to $target"
    return
  }

  # Move the function onto a spare
  set spare [eco_instance $target]
  if {[$master isSequential]} {
    eco_stop "eco_resize $name: only combinational cells move onto spares"
  }
  eco_check_free_spare $spare
  if {[eco_function $master] ne [eco_function [$spare getMaster]]} {
    eco_stop "eco_resize $name: spare $target ([[$spare getMaster] getName]) has another function than [$master getName]"
  }
  set tie ""
  foreach iterm [eco_signal_pins $spare] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
    }
  }
  foreach iterm [eco_signal_pins $inst] {
    set net [$iterm getNet]
    set spare_pin [$spare findITerm [[$iterm getMTerm] getName]]
    if {$net eq "NULL"} {
      continue
    }
    eco_wire $iterm NULL
    eco_wire $spare_pin $net
    if {[$iterm isInputSignal]} {
      eco_wire $iterm $tie
    }
  }
  $spare setDoNotTouch 0
  puts "eco: moved $name ([$master getName]) onto spare $target ([[$spare getMaster] getName]), [eco_distance $inst $spare] um away"
}

# Change list: drive some loads of a net through a buffer, a new cell of a master or a free spare buffer.
proc eco_insert_buffer {net_name loads target} {
  set block [ord::get_db_block]
  set net [eco_net $net_name]
  set pins {}
  foreach load $loads {
    set iterm [eco_pin $load]
    if {[$iterm getNet] ne $net} {
      eco_stop "eco_insert_buffer: $load is not on $net_name"
    }
    lappend pins $iterm
  }
  incr ::eco_serial

  # Take a spare, or place a new cell among the loads
  set master [[ord::get_db] findMaster $target]
  if {$master ne "NULL"} {
    if {$::eco_mode eq "metal"} {
      eco_stop "eco_insert_buffer $net_name: metal mode adds no cell, name a free spare buffer instead"
    }
    set buffer [odb::dbInst_create $block $master eco_buffer_$::eco_serial]
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    lappend ::eco_new_cells $buffer
  } else {
    set buffer [eco_instance $target]
    eco_check_free_spare $buffer
    set master [$buffer getMaster]
  }
  if {![eco_is_buffer $master]} {
    eco_stop "eco_insert_buffer $net_name: [$master getName] is not a buffer"
  }

  # Wire the buffer between the net and its loads
  set output [odb::dbNet_create $block eco_net_$::eco_serial]
  foreach iterm [eco_signal_pins $buffer] {
    eco_wire $iterm [expr {[$iterm isInputSignal] ? $net : $output}]
  }
  foreach iterm $pins {
    eco_wire $iterm $output
  }
  $buffer setDoNotTouch 0
  puts "eco: buffered [llength $pins] loads of $net_name through [$buffer getName] ([$master getName]) onto eco_net_$::eco_serial"
}

# Change list: connect pins of a spare, given as pairs of pin and net. A net that does not exist is made.
# Each pin must be free: an input on a tie net, an output open.
proc eco_connect_spare {name connections} {
  set block [ord::get_db_block]
  set spare [eco_instance $name]
  if {![eco_is_spare $spare]} {
    eco_stop "eco_connect_spare: $name is not a spare cell (spare_*)"
  }
  foreach {pin net_name} $connections {
    set iterm [eco_pin $name/$pin]
    set old [$iterm getNet]
    if {[$iterm isOutputSignal] && $old ne "NULL" || [$iterm isInputSignal] && $old ne "NULL" && ![eco_is_tie_net $old]} {
      eco_stop "eco_connect_spare: $name/$pin is in use, on [$old getName]"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      puts "eco: made net $net_name"
    }
    eco_wire $iterm $net
    puts "eco: connected $name/$pin to $net_name"
  }
  $spare setDoNotTouch 0
}

# Change list: move a pin from its net to another net.
proc eco_move_pin {pin net_name} {
  set iterm [eco_pin $pin]
  set net [eco_net $net_name]
  set old [$iterm getNet]
  eco_wire $iterm $net
  puts "eco: moved $pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

# Stop when a touched net has no driver or more than one, and remove nets that have no pin left.
proc eco_check_nets {} {
  set block [ord::get_db_block]
  set kept {}
  foreach name $::eco_touched_nets {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers + $loads == 0} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      odb::dbNet_destroy $net
      puts "eco: removed net $name, which has no pin left"
      continue
    }
    if {$drivers != 1} {
      eco_stop "net $name has $drivers drivers"
    }
    if {$loads == 0} {
      puts "eco: net $name has no load left"
    }
    lappend kept $name
  }
  set ::eco_touched_nets $kept
}

# Legalize the new and resized cells with every other cell locked, and return those to PLACED.
proc eco_place {} {
  set moving [concat $::eco_new_cells $::eco_resized_cells]
  if {![llength $moving]} {
    return
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
}

# Run the detailed router, with antennas cured by metal alone in metal mode. A pin without an access point
# (DRT-1231) can stop it on nets that were not touched, so the nets that the message names are routed again too,
# or every net when it names none.
proc eco_detailed_route {options} {
  set block [ord::get_db_block]
  set router [expr {$::eco_mode eq "metal" ? "route_metal_only" : "detailed_route"}]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {$router {*}$options} message]} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      eco_stop "the router failed: $message"
    }
    set nets {}
    foreach word [regexp -all -inline {[^\s,;:'"]+} $message] {
      set net [$block findNet $word]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    if {![llength $nets]} {
      foreach net [$block getNets] {
        if {![$net isSpecial]} {
          lappend nets $net
        }
      }
    }
    puts "eco: DRT-1231, routing [llength $nets] nets again"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  eco_stop "the router stopped three times on pins without access"
}

# Route the nets at the router's violations again, as route_violations_again does, with the metal-mode router.
proc eco_route_violations_again {report options} {
  for {set round 1} {$round <= 5} {incr round} {
    set nets [nets_at_violations $report]
    if {![llength $nets]} {
      return
    }
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: round $round, routing [llength $nets] nets again"
    eco_detailed_route [concat $options -or_seed $round]
  }
}

# Apply the change list and route the nets that it touched.
# In metal mode the route must end clean, and the cells must be exactly those of the start.
proc eco_apply_changes {drc_report} {
  set block [ord::get_db_block]
  if {$::eco_changes eq ""} {
    puts "eco: no change list, $::eco_mode mode"
    return
  }
  if {![file readable $::eco_changes]} {
    eco_stop "cannot read the change list $::eco_changes"
  }
  puts "eco: change list $::eco_changes, $::eco_mode mode"
  set cells [llength [$block getInsts]]

  # Edit the netlist inside an incremental global route
  global_route -start_incremental
  source $::eco_changes
  eco_check_nets
  if {$::eco_mode eq "all"} {
    eco_place
  }
  foreach name $::eco_touched_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: routing [llength $::eco_touched_nets] touched nets: $::eco_touched_nets"

  # Route the touched nets
  set options [list -output_drc $drc_report -verbose 1 -droute_end_iter $::route_iterations]
  if {$::eco_mode eq "all"} {
    eco_detailed_route $options
    route_violations_again $drc_report
    return
  }
  eco_detailed_route $options
  eco_route_violations_again $drc_report $options
  if {[file size $drc_report]} {
    eco_stop "the route is left with violations, see $drc_report"
  }
  set antennas [check_antennas]
  if {$antennas} {
    eco_stop "$antennas antenna violations, which only new diodes would cure"
  }
  if {[llength [$block getInsts]] != $cells} {
    eco_stop "the cell count went from $cells to [llength [$block getInsts]]"
  }
  puts "eco: route clean, no antenna violation, $cells cells as before"
}

# Time both modes at both corners on extracted routes, and return the violations found.
proc eco_time_modes {} {
  time_extracted_routes
  set violations {}
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports scan_en]
    }
    set ::BPC_MODE $mode
    read_sdc $::sdc_file

    # Check setup and hold at each corner
    foreach corner {ss ff} {
      set setup [worst_slack -max -corner $corner]
      set hold [worst_slack -min -corner $corner]
      puts [format "eco: %-5s %s setup %8.1f ps, hold %8.1f ps" $mode $corner $setup $hold]
      if {$setup < 0} {
        lappend violations [format "%s %s setup %.1f ps" $mode $corner $setup]
        report_checks -path_delay max -corner $corner -fields {slew cap fanout} -digits 1
      }
      if {$hold < 0} {
        lappend violations [format "%s %s hold %.1f ps" $mode $corner $hold]
        report_checks -path_delay min -corner $corner -fields {slew cap fanout} -digits 1
      }
    }

    # Check the limits
    set limits [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
      fanout [sta::max_fanout_violation_count]]
    puts "eco: $mode limits, violations of slew [dict get $limits slew], capacitance [dict get $limits capacitance],\
      fanout [dict get $limits fanout]"
    foreach {limit count} $limits {
      if {$count > 0} {
        lappend violations "$mode $count $limit"
      }
    }
    if {[tcl::mathop::+ {*}[dict values $limits]] > 0} {
      report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
  }
  set ::BPC_MODE func
  read_sdc $::sdc_file
  return $violations
}
