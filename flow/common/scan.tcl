# Scan insertion by database edits

# Replace each plain flop by the scan flop of the same drive and flavor.
# The scan data input stays open until the chains are stitched.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "swapped $swapped flops for scan flops"
}

# Return the port that clocks a pin, tracing back through buffers and clock gates.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Return the sort key of a point on a serpentine over columns of the given width (database units):
# up the first column, down the next, and so on.
proc serpentine_key {x y left width} {
  set column [expr {($x - $left) / $width}]
  if {$column % 2} {
    set y [expr {-$y}]
  }
  return [list $column $y]
}

# Order flops so that the flops behind one clock net (a clock gate, or the clock itself) stay together.
# A hop between two clock nets crosses tree leaves of different arrival and needs hold buffers in shift mode,
# and a hop across a wide band adds long wire, so the groups follow a serpentine over 20 um columns by their
# centres and the flops of a group a serpentine over 3 um columns.
proc order_by_location {insts} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set group_width [expr {20 * $unit}]
  set flop_width [expr {3 * $unit}]

  # Group the flops by clock net
  set groups [dict create]
  set left ""
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    lassign [$inst getLocation] x y
    dict lappend groups $key [list $inst $x $y]
    if {$left eq "" || $x < $left} {
      set left $x
    }
  }

  # Order the groups by their centres
  set centres {}
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach point $members {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set count [llength $members]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    lappend centres [list $key {*}[serpentine_key $centre_x $centre_y $left $group_width]]
  }
  set centres [lsort -integer -index 1 [lsort -integer -index 2 $centres]]

  # Order the flops of each group, starting at the end nearer the last flop
  set ordered {}
  set last ""
  foreach centre $centres {
    set members [dict get $groups [lindex $centre 0]]
    set group_left [lindex [lsort -integer -index 1 $members] 0 1]
    set keyed {}
    foreach point $members {
      lassign $point inst x y
      lappend keyed [list $inst $x $y {*}[serpentine_key $x $y $group_left $flop_width]]
    }
    set keyed [lsort -integer -index 3 [lsort -integer -index 4 $keyed]]
    if {$last ne ""} {
      lassign $last last_x last_y
      lassign [lindex $keyed 0] - first_x first_y
      lassign [lindex $keyed end] - end_x end_y
      if {abs($end_x - $last_x) + abs($end_y - $last_y) < abs($first_x - $last_x) + abs($first_y - $last_y)} {
        set keyed [lreverse $keyed]
      }
    }
    foreach point $keyed {
      lappend ordered [lindex $point 0]
    }
    set last [lrange [lindex $keyed end] 1 2]
  }
  return $ordered
}

# Stitch the scan flops of each clock into chains by location.
# Every chain is a list of clock port, chain count and first chain index.
# A chain must not end on a synchronizer's first stage, so such a flop is moved away from the end.
proc stitch_scan_chains {chains sync_pattern} {
  set block [ord::get_db_block]

  # Group the scan flops by clock port
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops [clock_port_of [$inst findITerm CLK]] $inst
    }
  }
  foreach clock [dict keys $flops] {
    puts "clock '$clock': [llength [dict get $flops $clock]] scan flops"
  }

  foreach chain $chains {
    lassign $chain clock count first
    set members [dict get $flops $clock]

    # Split the flops into vertical bands, one per chain
    set members [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $members]
    set size [expr {([llength $members] + $count - 1) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      set band [lrange $members [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
      set ordered [order_by_location $band]

      # Keep a synchronizer's first stage off the end
      set last [expr {[llength $ordered] - 1}]
      for {set k $last} {$k >= 0} {incr k -1} {
        if {![string match $sync_pattern [[lindex $ordered $k] getName]]} {
          break
        }
      }
      set tail [lindex $ordered $k]
      set ordered [lreplace $ordered $k $k]
      lappend ordered $tail

      link_chain [expr {$first + $index}] $ordered
    }
  }
}

# Join one chain from scan_in to scan_out.
proc link_chain {chain ordered} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_[$inst getId]]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # Hand scan_out to the last flop
  set port [$block findBTerm scan_out\[$chain\]]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  remove_constant_drivers $old_net
  puts "chain $chain: [llength $ordered] flops, ends at [[lindex $ordered end] getName]"
}

# Remove the buffers and tie cells that drove a net with a constant, back to the tie, and the nets left empty.
# The synthesized netlist drives an unused scan_out through a buffer from a shared tie, and that buffer would
# still drive the port's old net, which keeps the port's name in a written netlist.
proc remove_constant_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
