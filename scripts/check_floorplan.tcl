# Floorplan and scan check

source flow/common/platform.tcl
source flow/common/stage.tcl
set level $::env(CHECK_LEVEL)
source flow/$level/setup.tcl

set stage $::env(CHECK_STAGE)

# Targets of each level
if {$level eq "bpc_engine"} {
  set utilization_target 54.0
  set utilization_tolerance 1.5
  set top_signal_layer M6
  set supply_pin_layer M6
} else {
  set top_signal_layer M7
  set supply_pin_layer M9
  set channel_limit 12.0
}

# Targets of the quad slice
# Side columns of about 40 um follow from a 2:1 outline with a strip of 24 to 30 um.
if {$level eq "bpc_slice" && $floorplan eq "quad"} {
  set area_limit 70000.0
  set strip_low 24.0
  set strip_high 30.0
  set column_low 36.0
  set column_high 44.0
}

# Register groups whose centre is waived from the spare reach, each with its reason. The reach of each of their
# flops is still checked. A waiver that names no register group of the spare units fails.
set centre_waivers [dict create]
if {$level eq "bpc_slice" && $floorplan eq "quad"} {
  dict set centre_waivers u_output.header_data "its four 15-bit payload fields are loaded from the four\
    receivers' payload queues, which are fenced in the strip against their own engines, so the placer stands each\
    field by its receiver and the register's centre falls inside the south-east engine; fencing the register\
    together beside the output SRAM overflowed the global route in every trial"
}

# Spare cells that a metal change has put to use, which must be in use while every other spare stays free
set used_spares [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : {}}]

read_db $build_dir/$stage.odb
puts "check: $level at $stage[expr {$floorplan eq "row" ? "" : ", $floorplan floorplan"}]"

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# Report one failed rule.
proc fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}

# Convert database units to microns.
proc um {value} {
  return [expr {double($value) / $::unit}]
}

# Sort the instances into macros, function cells, spare cells, and taps and fill
set macros {}
set cells {}
set function_cells 0
set spare_cells {}
set physical_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  lappend cells $inst
  if {[string match spare_* [$inst getName]]} {
    lappend spare_cells $inst
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical_cells
  } else {
    incr function_cells
  }
}

# Check utilization: cells, taps and macros over the core, without fill
set used 0.0
set spare_area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set used [expr {$used + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "check: utilization %.1f%% of a %.1f x %.1f um core, %.2f%% of it in spare cells" \
  $utilization [um [$core dx]] [um [$core dy]] [expr {100.0 * $spare_area / $core_area}]]
if {[info exists utilization_target]} {
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f%% is off the %.0f%% target by more than %.1f points" \
      $utilization $utilization_target $utilization_tolerance]
  }
}

# Check that every cell is placed and none sits in a macro keep-out
set halo [expr {round($macro_halo * $unit)}]
set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_outs [list [$macro getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "cell [$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keep_out $keep_outs {
    lassign $keep_out name left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      if {$intruders < 5} {
        fail "cell [$inst getName] lies in the keep-out of $name"
      }
      incr intruders
    }
  }
}
puts "check: $function_cells function cells, [llength $spare_cells] spare cells, $physical_cells taps and fill,\
  $intruders in macro keep-outs"

# Find the edge that a port's pin lies on.
proc pin_edge {port} {
  set bterm [$::block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [list west [expr {$x - [$::die xMin]}]] \
    [list east [expr {[$::die xMax] - $x}]] \
    [list south [expr {$y - [$::die yMin]}]] \
    [list north [expr {[$::die yMax] - $y}]]]
  return [list [lindex [lsort -integer -index 1 $distances] 0 0] $x $y [[lindex [$bterm getBPins] 0] getBoxes]]
}

# Check that every port matching a pattern sits on its edge, between two bounds along it in microns.
proc check_pins {pattern edge {low -1} {high 1e9}} {
  set count 0
  foreach bterm [$::block getBTerms] {
    set port [$bterm getName]
    if {![string match $pattern $port] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_edge $port] side x y
    set along [um [expr {$side in {south north} ? $x : $y}]]
    if {$side ne $edge || $along < $low || $along > $high} {
      fail [format "pin %s is on the %s edge at %.2f um, not on the %s edge between %.1f and %.1f um" \
        $port $side $along $edge $low $high]
    }
    incr count
  }
  if {$count == 0} {
    fail "no port matches $pattern"
  }
  puts "check: $count pins $pattern on the $edge edge"
}

# Check the routing layers of the flow and of the signal pins
set top_layer [lindex [split $signal_layers -] 1]
if {$top_layer ne $top_signal_layer} {
  fail "signal routing reaches $top_layer, not $top_signal_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above $top_signal_layer"
      }
    }
  }
}
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne $supply_pin_layer} {
    fail "$net pins are on [lsort -unique $layers], not on $supply_pin_layer"
  }
}
puts "check: signals on $signal_layers, supply pins on $supply_pin_layer"

# Trace a clock pin back through buffers and gates to its port.
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
          set next [$inst findITerm A]
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Return the next scan flop that a chain net feeds, through buffers, inverters and delay cells, and whether the net reaches
# the named scan_out port instead. Port buffers and hold buffers stand between the links.
proc chain_step {net port} {
  set pending [list $net]
  set next ""
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      return [list "" 1]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$next ne ""} {
      return [list $next 0]
    }
  }
  return [list "" 0]
}

# Check the scan chains: each one runs from scan_in to scan_out on one clock, and every flop is on one chain
set plain_flops 0
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain_flops
  } elseif {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
  }
}
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}
foreach chain $scan_chains {
  lassign $chain clock count first
  for {set index $first} {$index < $first + $count} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    set last ""
    while {1} {
      lassign [chain_step $net scan_out\[$index\]] next at_port
      if {$at_port} {
        break
      }
      if {$next eq ""} {
        fail "chain $index breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      set name [$next getName]
      if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
        fail "chain $index meets $name a second time or off the scan flops"
        break
      }
      dict set scan_flops $name 1
      if {[clock_of [$next findITerm CLK]] ne $clock} {
        fail "chain $index, clocked by $clock, holds $name on another clock"
      }
      set last $next
      set net [[$next findITerm QN] getNet]
      incr length
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
      fail "chain $index ends on the synchronizer stage [$last getName]"
    }
    puts "check: chain $index on $clock, $length flops"
  }
}
set missed [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missed} {
  fail "$missed scan flops are on no chain"
}

# Return the driver of a net, or an empty string.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Check that a spare that a change uses has every input driven off its group's ties and its output loaded
proc check_used_spare {inst group ties} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "spare [$inst getName], used by the change, has pin $pin open"
      continue
    }
    if {[$iterm isOutputSignal]} {
      set loads [llength [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]]
      if {$loads + [llength [$net getBTerms]] == 0} {
        fail "spare output [$inst getName]/$pin, used by the change, drives nothing on [$net getName]"
      }
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $ties [string range [$driver getName] [string length ${group}_] end]]} {
      fail "spare input [$inst getName]/$pin, used by the change, is still tied or undriven"
    }
  }
}

foreach name $used_spares {
  if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} {
    fail "the change uses $name, which is no spare cell of the layout"
  }
}

# Check the spare groups: the count and mix of each level, inputs tied through the group's ties, outputs open,
# flops clocked in their domain, scanned and on a chain
set groups [dict create]
foreach inst $spare_cells {
  if {![regexp {^spare_g([0-9]+)_(.+)$} [$inst getName] -> number kind]} {
    fail "spare cell [$inst getName] is not named spare_gNN_<kind>"
    continue
  }
  dict set groups $number $kind $inst
}
if {[dict size $groups] != $spare_groups} {
  fail "[dict size $groups] spare groups, not $spare_groups"
}
set chain_clocks [lmap chain $scan_chains {lindex $chain 0}]
set domains [dict create]
set centres {}
dict for {number members} $groups {
  set group spare_g$number

  # Compare the group's cells with the mix
  foreach {kind master} $spare_mix {
    if {![dict exists $members $kind]} {
      fail "$group has no $kind"
    } elseif {[[[dict get $members $kind] getMaster] getName] ne "${master}_ASAP7_75t_$spare_flavor"} {
      fail "${group}_$kind is [[[dict get $members $kind] getMaster] getName], not ${master}_ASAP7_75t_$spare_flavor"
    }
  }
  set ties [dict filter $members key tie*]
  if {![dict size $ties]} {
    fail "$group has no tie cell"
  }
  dict for {kind inst} $members {
    if {[dict exists $spare_mix $kind] || [dict exists $ties $kind]} {
      continue
    }
    fail "$group holds [$inst getName], which is not in the mix"
  }

  # Check the connections of each cell
  set sum_x 0
  set sum_y 0
  dict for {kind inst} $members {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [[$inst getMaster] getName]
    set flop [string match SDFH* $master]
    if {[dict exists $ties $kind]} {
      set output [[$inst getFirstOutput] getNet]
      if {![string match ${group}_tie_lo* [$output getName]] || ![$output isDoNotTouch] || ![$inst isDoNotTouch]} {
        fail "tie [$inst getName] does not drive a dont_touch net ${group}_tie_lo*, or is not dont_touch itself"
      } elseif {[llength [$output getITerms]] - 1 > $spare_tie_fanout} {
        fail "tie [$inst getName] drives [expr {[llength [$output getITerms]] - 1}] pins, over $spare_tie_fanout"
      }
      continue
    }
    if {[$inst getName] in $used_spares} {
      check_used_spare $inst $group $ties
      continue
    }
    if {!$flop && ![$inst isDoNotTouch]} {
      fail "spare [$inst getName] is not dont_touch"
    }
    if {$flop && [$inst isDoNotTouch]} {
      fail "spare flop [$inst getName] is dont_touch, which keeps it off the clock tree"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$flop && $pin in {CLK SE SI QN}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          fail "spare output [$inst getName]/$pin is on net [$net getName], not open"
        }
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "" || ![dict exists $ties [string range [$driver getName] [string length ${group}_] end]]} {
        fail "spare input [$inst getName]/$pin is not tied by a tie cell of $group"
      }
    }

    # Check that a flop is clocked in a chain's domain, enabled by scan_en and on a chain
    if {$flop} {
      set clock [clock_of [$inst findITerm CLK]]
      if {$clock ni $chain_clocks} {
        fail "spare flop [$inst getName] is clocked by '$clock', not by a clock of the chains"
      }
      dict incr domains $clock
      if {[clock_of [$inst findITerm SE]] ne "scan_en"} {
        fail "spare flop [$inst getName] has its scan enable off scan_en"
      }
      if {![dict exists $scan_flops [$inst getName]] || ![dict get $scan_flops [$inst getName]]} {
        fail "spare flop [$inst getName] is on no chain"
      }
    }
  }
  set count [dict size $members]
  lappend centres [list $group [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set flops_by_clock [lmap {clock count} $domains {string cat $count " on " $clock}]
puts "check: [dict size $groups] spare groups, [llength $spare_cells] spare cells, flops [join $flops_by_clock {, }]"
if {[llength $used_spares]} {
  puts "check: [llength $used_spares] spare cells in use by the change ([join $used_spares {, }]),\
    [expr {[llength $spare_cells] - [llength $used_spares]}] left"
}

# Return the distance in microns from a point to the nearest spare group centre (Manhattan) and that group.
proc nearest_spare_group {x y} {
  set best ""
  set nearest ""
  foreach centre $::centres {
    lassign $centre group group_x group_y
    set distance [um [expr {abs($group_x - $x) + abs($group_y - $y)}]]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $group
    }
  }
  return [list $nearest $best]
}

# Check that every flop and every register group of the named units lies within reach of a spare group
set unit_flops 0
set register_groups [dict create]
set worst_flop 0.0
set far_flops 0
foreach inst $cells {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name]} {
    continue
  }
  set matched 0
  foreach pattern $spare_units {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  incr unit_flops
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  regsub {\$_.*$} $name {} register
  regsub {\\?\[[0-9]+\\?\]$} $register {} register
  dict lappend register_groups $register [list $x $y]
  lassign [nearest_spare_group $x $y] distance group
  set worst_flop [expr {max($worst_flop, $distance)}]
  if {$distance > $spare_reach} {
    if {$far_flops < 5} {
      fail [format "flop %s is %.1f um from the nearest spare group %s, over %.0f um" $name $distance $group $spare_reach]
    }
    incr far_flops
  }
}
if {!$unit_flops} {
  fail "no flop matches [join $spare_units {, }]"
}
if {$far_flops} {
  fail "$far_flops flops of [join $spare_units {, }] are out of reach of the spare groups"
}
set worst_register 0.0
set worst_name ""
set far_registers 0
set waived_registers 0
dict for {register points} $register_groups {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  lassign [nearest_spare_group [expr {$sum_x / $count}] [expr {$sum_y / $count}]] distance group
  if {[dict exists $centre_waivers $register]} {
    puts [format "check: WAIVED register group %s's centre is %.1f um from the nearest spare group %s (reach %.0f um),\
      because %s" $register $distance $group $spare_reach [dict get $centre_waivers $register]]
    incr waived_registers
    continue
  }
  if {$distance > $worst_register} {
    set worst_register $distance
    set worst_name $register
  }
  if {$distance > $spare_reach} {
    if {$far_registers < 5} {
      fail [format "register group %s is %.1f um from the nearest spare group %s, over %.0f um" \
        $register $distance $group $spare_reach]
    }
    incr far_registers
  }
}
foreach register [dict keys $centre_waivers] {
  if {![dict exists $register_groups $register]} {
    fail "the waiver names $register, which is no register group of [join $spare_units {, }]"
  }
}
if {$far_registers} {
  fail "$far_registers register groups of [join $spare_units {, }] are out of reach of the spare groups"
}
puts [format "check: %d register groups (%d flops) of %s, farthest group %.1f um (%s), farthest flop %.1f um, reach %.0f um, %d group centres waived" \
  [dict size $register_groups] $unit_flops [join $spare_units {, }] $worst_register $worst_name $worst_flop $spare_reach \
  $waived_registers]

# Return a macro's box in microns as left, bottom, right and top.
proc macro_box {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Check that a macro has one of the allowed orientations.
proc check_orientation {name allowed} {
  set orient [[$::block findInst $name] getOrient]
  if {$orient ni $allowed} {
    fail "macro $name is $orient, not [join $allowed { or }]"
  }
}

set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set middle [expr {$die_width / 2}]
set touch 0.1

if {$level eq "bpc_engine"} {

  # Check the memories of the floorplan
  if {$floorplan eq "row"} {

    # Check the west column: pins face east, flush with the west edge
    foreach name [concat [find_macros fakeregfile_64x64] [find_macros fakeregfile_128x64 *head*]] {
      check_orientation $name MY
      if {abs([lindex [macro_box $name] 0] - $core_left) > $touch} {
        fail "macro $name is not on the west edge"
      }
    }

    # Check the chain banks: on the north edge, facing each other
    lassign [find_macros fakeregfile_128x64 *chain*] west_bank east_bank
    check_orientation $west_bank MY
    check_orientation $east_bank R0
    foreach name [list $west_bank $east_bank] {
      if {abs([lindex [macro_box $name] 3] - $core_top) > $touch} {
        fail "chain bank $name is not on the north edge"
      }
    }
    if {[lindex [macro_box $west_bank] 2] >= [lindex [macro_box $east_bank] 0]} {
      fail "chain banks $west_bank and $east_bank do not face each other"
    }

    # Check the east column: pins face west, flush with the east edge
    foreach name [concat [find_macros fakeregfile_128x64 *token*] [find_macros fakeram_256x64]] {
      check_orientation $name R0
      if {abs([lindex [macro_box $name] 2] - $core_right) > $touch} {
        fail "macro $name is not on the east edge"
      }
    }
    set ring_high 1e9

  } else {

    # Check the west column: head table over history bank 0, pins east, flush with the west edge
    set head_table [find_macros fakeregfile_128x64 *head*]
    lassign [find_macros fakeregfile_64x64] west_bank north_bank
    foreach name [list $head_table $west_bank] {
      check_orientation $name MY
      if {abs([lindex [macro_box $name] 0] - $core_left) > $touch} {
        fail "macro $name is not on the west edge"
      }
    }
    if {abs([lindex [macro_box $head_table] 3] - $core_top) > $touch} {
      fail "head table $head_table is not in the north-west corner"
    }
    if {[lindex [macro_box $west_bank] 3] > [lindex [macro_box $head_table] 1]} {
      fail "history bank $west_bank is not below the head table"
    }

    # Check the north edge from west to east: history bank 1 with pins west, the chain banks facing each other
    # and the code table with pins east
    lassign [find_macros fakeregfile_128x64 *chain*] west_chain east_chain
    set code_table [find_macros fakeram_256x64]
    set previous $head_table
    foreach {name orientation} [list $north_bank R0 $west_chain MY $east_chain R0 $code_table MY] {
      check_orientation $name $orientation
      if {abs([lindex [macro_box $name] 3] - $core_top) > $touch} {
        fail "macro $name is not on the north edge"
      }
      if {[lindex [macro_box $name] 0] <= [lindex [macro_box $previous] 2]} {
        fail "macro $name is not east of $previous"
      }
      set previous $name
    }

    # Check the east column: token buffer 1 over token buffer 0, pins west, flush with the east edge
    lassign [find_macros fakeregfile_128x64 *token*] low_buffer high_buffer
    foreach name [list $high_buffer $low_buffer] {
      check_orientation $name R0
      if {abs([lindex [macro_box $name] 2] - $core_right) > $touch} {
        fail "macro $name is not on the east edge"
      }
      if {[lindex [macro_box $name] 0] <= [lindex [macro_box $code_table] 2]} {
        fail "macro $name is not east of $code_table"
      }
    }
    if {abs([lindex [macro_box $high_buffer] 3] - $core_top) > $touch} {
      fail "token buffer $high_buffer is not in the north-east corner"
    }
    if {[lindex [macro_box $low_buffer] 3] > [lindex [macro_box $high_buffer] 1]} {
      fail "token buffer $low_buffer is not below $high_buffer"
    }

    # Check that every memory's pins sit on M4 tracks
    set m4_pitch 0.048
    set pitch [expr {round($m4_pitch * $unit)}]
    foreach macro $macros {
      set y [lindex [$macro getLocation] 1]
      if {$y % $pitch} {
        fail [format "macro %s stands at y %.3f um, not a whole number of M4 pitches (%.3f um)" \
          [$macro getName] [um $y] $m4_pitch]
      }
    }
    puts "check: [llength $macros] memories along the north and short edges, on M4 pitches"

    # Bound the ring ports to the low end of the short edges, below their memories
    set ring_high [expr {min([lindex [macro_box $west_bank] 1], [lindex [macro_box $low_buffer] 1])}]
  }

  # Check the pin sides
  check_pins in_* south 0 $middle
  check_pins out_* south $middle $die_width
  foreach pattern {clk rst_n ring_clk ring_rst_n scan_*} {
    check_pins $pattern south
  }
  check_pins ring_in_* west -1 $ring_high
  check_pins ring_out_* east -1 $ring_high

  # Check that the ring ports line up across the engine
  foreach port {valid data[0] data[1] data[2] data[3] data[4] data[5] data[6] data[7]} {
    set west_y [lindex [pin_edge ring_in_$port] 2]
    set east_y [lindex [pin_edge ring_out_$port] 2]
    if {$west_y != $east_y} {
      fail "ring_in_$port and ring_out_$port are not level"
    }
  }
  puts "check: ring ports level"

} else {

  # Check the outline, a 2:1 rectangle
  set aspect [expr {$die_width / $die_height}]
  puts [format "check: outline %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]
  if {abs($aspect - 2.0) > 0.02} {
    fail [format "outline aspect %.3f is not 2:1" $aspect]
  }

  if {$floorplan eq "row"} {

    # Check the engines: R0, in a row along the north edge, with channels of at most 12 um
    set engines [find_macros bpc_engine]
    set previous ""
    foreach name $engines {
      check_orientation $name R0
      lassign [macro_box $name] left bottom right top
      if {abs($top - $core_top) > $touch} {
        fail "engine $name is not on the north edge"
      }
      if {$previous ne ""} {
        lassign [macro_box $previous] previous_left previous_bottom previous_right
        set channel [expr {$left - $previous_right}]
        puts [format "check: channel %s to %s %.3f um" $previous $name $channel]
        if {$channel > $channel_limit + 1e-6 || $bottom != $previous_bottom} {
          fail [format "channel between %s and %s is %.3f um or out of line" $previous $name $channel]
        }
      }
      set previous $name
    }

    # Check that the channels hold no cells
    set engine_bottom [lindex [macro_box [lindex $engines 0]] 1]
    foreach west [lrange $engines 0 end-1] east [lrange $engines 1 end] {
      set left [lindex [macro_box $west] 2]
      set right [lindex [macro_box $east] 0]
      set crowded 0
      foreach inst $cells {
        set box [$inst getBBox]
        if {[um [$box xMax]] > $left && [um [$box xMin]] < $right && [um [$box yMax]] > $engine_bottom} {
          incr crowded
        }
      }
      if {$crowded} {
        fail "$crowded cells lie in the channel between $west and $east"
      }
    }

    # Check the SRAMs: not turned, at the strip's west and east ends
    set staging [find_macros fakeram7_256x256 *staging*]
    set output [find_macros fakeram7_256x256 *output*]
    foreach name [list $staging $output] {
      check_orientation $name {R0 MY}
      if {[lindex [macro_box $name] 3] > $engine_bottom} {
        fail "SRAM $name is not in the strip"
      }
    }
    if {[lindex [macro_box $staging] 0] > $core_left + $stream_column + $touch} {
      fail "staging SRAM is not at the strip's west end"
    }
    if {[lindex [macro_box $output] 2] < $core_right - $stream_column - $touch} {
      fail "output SRAM is not at the strip's east end"
    }

    # Check the pin sides
    check_pins clk south 0 10
    check_pins rst_n south 0 10
    check_pins ring_* south 0 20
    check_pins scan_* south
    check_pins s_axis_* west 0 $engine_bottom
    check_pins m_axis_* east 0 $engine_bottom

    # Check that each engine's link cells lie below it
    foreach name $engines {
      set index [lsearch $engines $name]
      lassign [macro_box $name] left bottom right top
      set members 0
      set strays 0
      foreach inst $cells {
        foreach pattern $link_patterns {
          if {[string match [format $pattern $index] [$inst getName]]} {
            incr members
            lassign [$inst getLocation] x y
            if {[um $x] < $left || [um $x] > $right || [um $y] > $bottom} {
              incr strays
            }
          }
        }
      }
      if {$members == 0 || $strays} {
        fail "link cells of $name: $members found, $strays not below it"
      }
      puts "check: $members link cells below $name"
    }

  } else {

    # Check the die area
    set area [expr {$die_width * $die_height}]
    puts [format "check: die area %.0f um2, at most %.0f" $area $area_limit]
    if {$area > $area_limit} {
      fail [format "die area %.0f um2 is over %.0f um2" $area $area_limit]
    }

    # Check the engines: two rows of two, in ring order north-west, north-east, south-east, south-west
    set engines [find_macros bpc_engine]
    set places {u_engine0 {north west R0} u_engine1 {north east R0} u_engine2 {south east R180} u_engine3 {south west R180}}
    if {$engines ne [dict keys $places]} {
      fail "engines [join $engines {, }], not [join [dict keys $places] {, }]"
      puts "floorplan check: FAIL ($failures)"
      exit 1
    }
    set centre_x [expr {$die_width / 2}]
    set centre_y [expr {$die_height / 2}]
    dict for {name place} $places {
      lassign $place row column orientation
      check_orientation $name $orientation
      lassign [macro_box $name] left bottom right top
      set found_row [expr {($bottom + $top) / 2 > $centre_y ? "north" : "south"}]
      set found_column [expr {($left + $right) / 2 > $centre_x ? "east" : "west"}]
      if {$found_row ne $row || $found_column ne $column} {
        fail "engine $name is in the $found_row-$found_column quarter, not the $row-$column one"
      } else {
        puts "check: engine $name in the $row-$column quarter, [[$block findInst $name] getOrient]"
      }
      set engine_box($row,$column) [list $left $bottom $right $top]
    }
    foreach {first second} {north,west north,east south,west south,east} {
      if {abs([lindex $engine_box($first) 1] - [lindex $engine_box($second) 1]) > $touch} {
        fail "engines of the [lindex [split $first ,] 0] row are not level"
      }
    }
    foreach {first second} {north,west south,west north,east south,east} {
      if {abs([lindex $engine_box($first) 0] - [lindex $engine_box($second) 0]) > $touch} {
        fail "engines of the [lindex [split $first ,] 1] column are not in line"
      }
    }
    foreach column {west east} {
      if {abs([lindex $engine_box(north,$column) 3] - $core_top) > $touch} {
        fail "north-$column engine is not on the north edge"
      }
      if {abs([lindex $engine_box(south,$column) 1] - $core_bottom) > $touch} {
        fail "south-$column engine is not on the south edge"
      }
    }

    # Check the plain channel between the engine columns in each row: at most 12 um, without rows or cells
    foreach row {north south} {
      lassign $engine_box($row,west) - channel_bottom channel_left channel_top
      set channel_right [lindex $engine_box($row,east) 0]
      set channel [expr {$channel_right - $channel_left}]
      puts [format "check: channel between the %s engines %.3f um" $row $channel]
      if {$channel > $channel_limit + 1e-6 || $channel <= 0} {
        fail [format "channel between the %s engines is %.3f um, not above 0 and at most %.0f um" $row $channel $channel_limit]
      }
      set rows 0
      foreach site_row [$block getRows] {
        set row_box [$site_row getBBox]
        if {[um [$row_box xMax]] > $channel_left && [um [$row_box xMin]] < $channel_right
            && [um [$row_box yMax]] > $channel_bottom && [um [$row_box yMin]] < $channel_top} {
          incr rows
        }
      }
      set crowded 0
      foreach inst $cells {
        set cell_box [$inst getBBox]
        if {[um [$cell_box xMax]] > $channel_left && [um [$cell_box xMin]] < $channel_right
            && [um [$cell_box yMax]] > $channel_bottom && [um [$cell_box yMin]] < $channel_top} {
          incr crowded
        }
      }
      if {$rows || $crowded} {
        fail "channel between the $row engines holds $rows rows and $crowded cells"
      }
    }

    # Check the strip between the rows
    set strip_bottom [expr {max([lindex $engine_box(south,west) 3], [lindex $engine_box(south,east) 3])}]
    set strip_top [expr {min([lindex $engine_box(north,west) 1], [lindex $engine_box(north,east) 1])}]
    set strip [expr {$strip_top - $strip_bottom}]
    puts [format "check: strip %.3f um high, from %.3f to %.3f um" $strip $strip_bottom $strip_top]
    if {$strip < $strip_low || $strip > $strip_high} {
      fail [format "strip is %.3f um high, not %.0f to %.0f um" $strip $strip_low $strip_high]
    }

    # Check the side columns
    set engines_left [expr {min([lindex $engine_box(north,west) 0], [lindex $engine_box(south,west) 0])}]
    set engines_right [expr {max([lindex $engine_box(north,east) 2], [lindex $engine_box(south,east) 2])}]
    foreach side {west east} width [list [expr {$engines_left - $core_left}] [expr {$core_right - $engines_right}]] {
      puts [format "check: %s column %.3f um wide" $side $width]
      if {$width < $column_low || $width > $column_high} {
        fail [format "%s column is %.3f um wide, not %.0f to %.0f um" $side $width $column_low $column_high]
      }
    }

    # Check the SRAMs: staging in the west column (MY), output in the east column (R0), each across the strip
    set staging [find_macros fakeram7_256x256 *staging*]
    set output [find_macros fakeram7_256x256 *output*]
    check_orientation $staging MY
    check_orientation $output R0
    lassign [macro_box $staging] left bottom right top
    if {$left < $core_left - $touch || $right > $engines_left} {
      fail "staging SRAM is not in the west column"
    }
    if {$bottom > $strip_bottom || $top < $strip_top} {
      fail "staging SRAM does not stand across the strip"
    }
    lassign [macro_box $output] left bottom right top
    if {$right > $core_right + $touch || $left < $engines_right} {
      fail "output SRAM is not in the east column"
    }
    if {$bottom > $strip_bottom || $top < $strip_top} {
      fail "output SRAM does not stand across the strip"
    }

    # Check the pin sides
    check_pins clk south 0 10
    check_pins rst_n south 0 10
    check_pins ring_* south 0 20
    check_pins scan_* south
    check_pins s_axis_* west
    check_pins m_axis_* east

    # Check that each engine's link cells lie in the strip, in the band against its own pins
    set band [expr {$macro_halo + $link_band}]
    foreach name $engines {
      set index [lsearch $engines $name]
      lassign [macro_box $name] left bottom right top
      if {[lindex [dict get $places $name] 0] eq "north"} {
        set low [expr {$bottom - $band}]
        set high $bottom
      } else {
        set low $top
        set high [expr {$top + $band}]
      }
      set members 0
      set strays 0
      foreach inst $cells {
        foreach pattern $link_patterns {
          if {[string match [format $pattern $index] [$inst getName]]} {
            incr members
            set cell_box [$inst getBBox]
            if {[um [$cell_box xMin]] < $left - $touch || [um [$cell_box xMax]] > $right + $touch
                || [um [$cell_box yMin]] < $low - $touch || [um [$cell_box yMax]] > $high + $touch} {
              incr strays
            }
          }
        }
      }
      if {$members == 0 || $strays} {
        fail [format "link cells of %s: %d found, %d outside the %.1f um band against its pins" $name $members $strays $band]
      } else {
        puts [format "check: %d link cells of %s within %.1f um of its pins" $members $name $band]
      }
    }
  }
}

if {$failures} {
  puts "floorplan check: FAIL ($failures)"
  exit 1
}
puts "floorplan check: PASS"
