# Spare cell groups

# Return the centre of an instance in database units.
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the centre of every standard cell after a trial legalization, by instance, and put every cell back where
# global placement left it. Global placement leaves some cells over the memories, and legalization moves them
# by up to 30 um, so the sites are chosen on the legal places.
proc trial_positions {} {
  set saved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
      lappend saved [list $inst [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus]]
    }
  }
  detailed_placement

  set positions [dict create]
  foreach entry $saved {
    set inst [lindex $entry 0]
    dict set positions $inst [instance_centre $inst]
  }
  foreach entry $saved {
    lassign $entry inst orient location status
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  return $positions
}

# Return the scan flops whose names match one of the patterns.
proc unit_flops {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Return the squares of a grid (pitch in database units) that hold cells, each as column, line, the mean x and y
# of its cells, its cell count, and whether a spare group may stand there: on a row, two microns clear of every
# macro's halo so that a whole group fits beside it, and among at least three cells.
proc logic_squares {positions pitch halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # Sum the cells of each square
  set sums [dict create]
  dict for {inst centre} $positions {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    lassign $centre x y
    set key [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]
    if {[dict exists $sums $key]} {
      lassign [dict get $sums $key] count sum_x sum_y
      dict set sums $key [list [incr count] [incr sum_x $x] [incr sum_y $y]]
    } else {
      dict set sums $key [list 1 $x $y]
    }
  }

  # Note the macros with their halos and the rows
  set margin [expr {$halo + 2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set keep_outs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set squares {}
  foreach key [lsort -dictionary [dict keys $sums]] {
    lassign [split $key ,] column line
    lassign [dict get $sums $key] count sum_x sum_y
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set usable [expr {$count >= 3}]
    foreach box $keep_outs {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set usable 0
        break
      }
    }
    set on_row 0
    foreach box $rows {
      lassign $box left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set on_row 1
        break
      }
    }
    lappend squares [list $column $line $x $y $count [expr {$usable && $on_row}]]
  }
  return $squares
}

# Cover weighted points (x, y, weight) with sites taken from the candidates (column, line, x, y), the site that
# reaches most uncovered weight within the cover distance (Manhattan) first, until every point is covered or
# the sites number the limit. Sites chosen before count as covering. Returns the chosen candidate indices and
# the weight left uncovered.
proc greedy_cover {candidates points cover pitch chosen limit} {
  set core [[ord::get_db_block] getCoreArea]
  set by_square [dict create]
  set index 0
  foreach candidate $candidates {
    dict set by_square [lindex $candidate 0],[lindex $candidate 1] $index
    incr index
  }

  # List the candidates that reach each point, and the uncovered weight that each candidate reaches
  set span [expr {$cover / $pitch + 1}]
  set reach [dict create]
  set sites_of {}
  set covered {}
  set gains [dict create]
  set left 0
  set point 0
  foreach entry $points {
    lassign $entry x y weight
    set column [expr {($x - [$core xMin]) / $pitch}]
    set line [expr {($y - [$core yMin]) / $pitch}]
    set near {}
    for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
      for {set j [expr {$line - $span}]} {$j <= $line + $span} {incr j} {
        if {![dict exists $by_square $i,$j]} {
          continue
        }
        set site [dict get $by_square $i,$j]
        lassign [lindex $candidates $site] - - site_x site_y
        if {abs($site_x - $x) + abs($site_y - $y) <= $cover} {
          lappend near $site
        }
      }
    }
    set done 0
    foreach site $near {
      if {$site in $chosen} {
        set done 1
      }
    }
    lappend sites_of $near
    lappend covered $done
    if {!$done} {
      incr left $weight
      foreach site $near {
        dict lappend reach $site $point
        dict incr gains $site $weight
      }
    }
    incr point
  }

  # Take the best site until every point is covered
  set first [llength $chosen]
  while {$left > 0 && [llength $chosen] < $limit} {
    set best -1
    set best_gain 0
    dict for {site gain} $gains {
      if {$gain > $best_gain} {
        set best $site
        set best_gain $gain
      }
    }
    if {$best < 0} {
      break
    }
    foreach member [dict get $reach $best] {
      if {[lindex $covered $member]} {
        continue
      }
      lset covered $member 1
      set weight [lindex $points $member 2]
      incr left -$weight
      foreach site [lindex $sites_of $member] {
        dict incr gains $site -$weight
      }
    }
    lappend chosen $best
  }

  # Drop a new site whose points the other sites reach too, the latest first
  foreach site [lreverse [lrange $chosen $first end]] {
    set others [lsearch -all -inline -not -exact $chosen $site]
    set needed 0
    foreach member [dict get $reach $site] {
      set elsewhere 0
      foreach other [lindex $sites_of $member] {
        if {$other != $site && $other in $others} {
          set elsewhere 1
          break
        }
      }
      if {!$elsewhere} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      set chosen $others
    }
  }
  return [list $chosen $left]
}

# Choose the sites of the spare groups. Every flop of the named units gets a site within the cover distance
# (Manhattan, database units), and the remaining groups cover as much of the other logic as they can.
proc choose_spare_sites {count patterns cover pitch halo} {
  set positions [trial_positions]
  set candidates {}
  set logic {}
  foreach square [logic_squares $positions $pitch $halo] {
    lassign $square column line x y cells usable
    if {$usable} {
      lappend candidates [list $column $line $x $y]
    }
    lappend logic [list $x $y $cells]
  }
  set flops {}
  set registers [dict create]
  foreach inst [unit_flops $patterns] {
    lappend flops [list {*}[dict get $positions $inst] 1]
    regsub {\$_.*$} [$inst getName] {} register
    regsub {\\?\[[0-9]+\\?\]$} $register {} register
    dict lappend registers $register [dict get $positions $inst]
  }
  puts "spares: [llength $flops] flops of [join $patterns {, }], [llength $candidates] candidate sites"

  # Cover the centre of each register group too where the level asks for it, because a group that the placer
  # splits between two places has its centre between them
  # A centre that no site can reach (over a macro) is left out and counted.
  if {[info exists ::spare_cover_registers] && $::spare_cover_registers} {
    set covered 0
    set beyond {}
    dict for {register points} $registers {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set x [expr {$sum_x / [llength $points]}]
      set y [expr {$sum_y / [llength $points]}]
      set reachable 0
      foreach candidate $candidates {
        if {abs([lindex $candidate 2] - $x) + abs([lindex $candidate 3] - $y) <= $cover} {
          set reachable 1
          break
        }
      }
      if {$reachable} {
        lappend flops [list $x $y 1]
        incr covered
      } else {
        lappend beyond $register
      }
    }
    puts "spares: the centres of $covered register groups are covered too, [llength $beyond] lie beyond every site:\
      [join $beyond {, }]"
  }

  # Cover the flops of the named units first. The greedy choice may take more sites than it keeps, because it drops
  # the sites that later ones make redundant, so it is not held to the count until then.
  lassign [greedy_cover $candidates $flops $cover $pitch {} [llength $candidates]] chosen left
  if {$left > 0} {
    # Name the flops that no site reaches, with their places
    set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set named 0
    foreach inst [unit_flops $patterns] {
      lassign [dict get $positions $inst] x y
      set reached 0
      foreach candidate $candidates {
        if {abs([lindex $candidate 2] - $x) + abs([lindex $candidate 3] - $y) <= $cover} {
          set reached 1
          break
        }
      }
      if {!$reached && [incr named] <= 10} {
        puts [format "spares: no site reaches %s at %.1f %.1f um" [$inst getName] [expr {$x / $unit}] [expr {$y / $unit}]]
      }
    }
  }
  if {$left > 0 || [llength $chosen] > $count} {
    error "spares: $left flops of the named units are out of reach, and [llength $chosen] groups are needed for the\
      rest, of $count groups"
  }
  set covering [llength $chosen]

  # Then the rest of the logic, weighted by its cells
  lassign [greedy_cover $candidates $logic $cover $pitch $chosen $count] chosen left
  set total 0
  foreach square $logic {
    incr total [lindex $square 2]
  }
  puts [format "spares: %d groups cover the named units, %d more the logic, %.0f%% of the cells out of reach" \
    $covering [expr {[llength $chosen] - $covering}] [expr {100.0 * $left / $total}]]
  if {[llength $chosen] < $count} {
    error "spares: only [llength $chosen] of $count groups found sites"
  }

  set sites {}
  foreach site $chosen {
    lappend sites [lrange [lindex $candidates $site] 2 3]
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $sites]]
}

# Return the clock port that most scan flops within a distance (database units) of a point are on,
# or the fallback where none are.
proc nearby_clock {x y distance fallback} {
  set votes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [instance_centre $inst] flop_x flop_y
    if {abs($flop_x - $x) + abs($flop_y - $y) <= $distance} {
      dict incr votes [clock_port_of [$inst findITerm CLK]]
    }
  }
  set clock $fallback
  set most 0
  dict for {port votes_for} $votes {
    if {$port ne "" && $votes_for > $most} {
      set clock $port
      set most $votes_for
    }
  }
  return $clock
}

# Create one spare group around a site: the cells of the mix in a small block of rows, inputs tied low through
# tie cells of at most the given fanout, combinational outputs open. The flops take the clock port's net and
# the scan enable, and their scan input and output are left to the chain stitching.
proc add_spare_group {number site mix tie fanout flavor clock scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set prefix [format spare_g%02d $number]
  lassign $site x y

  # Create the cells of the mix
  set cells {}
  set tied {}
  foreach {kind master_name} $mix {
    set master [$db findMaster ${master_name}_ASAP7_75t_$flavor]
    if {$master eq "NULL"} {
      error "spares: no cell ${master_name}_ASAP7_75t_$flavor"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    lappend cells $inst
    if {[string match SDFH* $master_name]} {
      [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
      [$inst findITerm SE] connect [$block findNet $scan_enable]
      lappend tied [$inst findITerm D]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend tied $iterm
      }
    }
  }

  # Tie the inputs low, at most the fanout limit on each tie cell
  set tie_master [$db findMaster ${tie}_ASAP7_75t_$flavor]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_output [$mterm getName]
    }
  }
  set ties [expr {([llength $tied] + $fanout - 1) / $fanout}]
  set tie_nets {}
  for {set index 0} {$index < $ties} {incr index} {
    set suffix [expr {$index ? $index + 1 : ""}]
    set tie_inst [odb::dbInst_create $block $tie_master ${prefix}_tie$suffix]
    set net [odb::dbNet_create $block ${prefix}_tie_lo$suffix]
    lappend tie_nets $net
    [$tie_inst findITerm $tie_output] connect $net
    foreach iterm [lrange $tied [expr {$index * $fanout}] [expr {($index + 1) * $fanout - 1}]] {
      $iterm connect $net
    }
    lappend cells $tie_inst
  }

  # Keep repair and buffering off the combinational cells, the ties and their nets.
  # The flops stay free, because the tree builder must connect their clocks.
  foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  # Lay the cells out in rows of about 2.5 um around the site, for detailed placement to legalize
  set line_width [expr {round(2.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set lines [expr {int(ceil(double([spare_width $cells]) / $line_width))}]
  set x [expr {min(max($x - $line_width / 2, [$core xMin]), [$core xMax] - $line_width)}]
  set y [expr {min(max($y - $lines * $row_height / 2, [$core yMin]), [$core yMax] - $lines * $row_height)}]
  set left [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set bottom [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  set cursor $left
  set line 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$cursor > $left && $cursor + $width > $left + $line_width} {
      set cursor $left
      incr line
    }
    set cell_y [expr {$bottom + $line * $row_height}]
    $inst setOrient [row_orient_at $cell_y]
    $inst setLocation $cursor $cell_y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
  }
  return [llength $cells]
}

# Return the summed width of some instances in database units.
proc spare_width {insts} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  return $width
}

# Return the orientation of the row at a height, R0 where no row starts there.
proc row_orient_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  return R0
}

# Add the spare groups of a level after global placement, before the scan chains are stitched.
# The cover is in microns. Each group's flops take the clock that most flops near its site are on.
proc add_spare_groups {count mix patterns cover clocks scan_enable} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch [expr {4 * $unit}]
  set halo [expr {round($::macro_halo * $unit)}]
  set sites [choose_spare_sites $count $patterns [expr {round($cover * $unit)}] $pitch $halo]

  set number 1
  set added 0
  foreach site $sites {
    lassign $site x y
    set clock [nearby_clock $x $y [expr {10 * $unit}] [lindex $clocks 0]]
    if {$clock ni $clocks} {
      set clock [lindex $clocks 0]
    }
    incr added [add_spare_group $number $site $mix $::spare_tie $::spare_tie_fanout $::spare_flavor $clock $scan_enable]
    puts [format "spares: group %02d at %.1f %.1f um, flops on %s" $number \
      [expr {double($x) / $unit}] [expr {double($y) / $unit}] $clock]
    incr number
  }

  # Join the new cells to the supply nets by the level's rules
  global_connect
  puts "spares: $added cells in [llength $sites] groups"
}

# Write the spare cell count and mix of a level from a stage's database, next to the count of function cells.
# Taps and fill are neither.
proc write_spare_report {stage path} {
  set masters [dict create]
  set groups [dict create]
  set function_cells 0
  set spare_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
      dict incr masters [$master getName]
      dict set groups $group 1
      incr spare_cells
    } else {
      incr function_cells
    }
  }
  set stream [open $path w]
  puts $stream "# Spare cells of $::design at $stage, written by flow/common/spares.tcl"
  puts $stream "function_cells $function_cells"
  puts $stream "spare_cells $spare_cells"
  puts $stream "spare_groups [dict size $groups]"
  foreach master [lsort [dict keys $masters]] {
    puts $stream "$master [dict get $masters $master]"
  }
  close $stream
  puts "spares: $function_cells function cells and $spare_cells spare cells in [dict size $groups] groups at $stage"
}
