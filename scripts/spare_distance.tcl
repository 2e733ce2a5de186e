# Spare reach of a register group

# database, registers, needed spare kinds and report, from the environment
set database $::env(SPARE_DATABASE)
set patterns $::env(SPARE_REGISTERS)
set kinds $::env(SPARE_KINDS)
set report $::env(SPARE_REPORT)
set listed [expr {[info exists ::env(SPARE_LISTED)] ? $::env(SPARE_LISTED) : 5}]
set target_name [expr {[info exists ::env(SPARE_TARGET)] ? $::env(SPARE_TARGET) : ""}]

read_db $database
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {first second} {
  return [expr {(abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])) / $::unit}]
}

# Return whether a spare is free: inputs on tie nets, outputs open
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
      continue
    }
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

# Find the registers
set registers {}
foreach inst [$block getInsts] {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
      break
    }
  }
}
if {![llength $registers]} {
  puts "spare distance: FAIL, no register matches $patterns"
  exit 1
}
set sum_x 0.0
set sum_y 0.0
foreach inst $registers {
  lassign [centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set target ""
if {$target_name ne ""} {
  set target [$block findInst $target_name]
  if {$target eq "NULL"} {
    puts "spare distance: FAIL, no instance $target_name"
    exit 1
  }
}
set register_centre [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]

# Collect the spare groups with their free kinds
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_([a-z0-9_]+)$} [$inst getName] -> group kind]} {
    continue
  }
  dict lappend groups $group [list $kind $inst]
}
if {![dict size $groups]} {
  puts "spare distance: FAIL, no spare group in $database"
  exit 1
}

# Measure each group that holds every needed kind free
set rows {}
dict for {group members} $groups {
  set free {}
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member kind inst
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[spare_free $inst]} {
      lappend free $kind
    }
  }
  set group_centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  set missing {}
  foreach kind $kinds {
    if {$kind ni $free} {
      lappend missing $kind
    }
  }
  set nearest 1e9
  set farthest 0.0
  foreach inst $registers {
    set reach [distance [centre $inst] $group_centre]
    set nearest [expr {min($nearest, $reach)}]
    set farthest [expr {max($farthest, $reach)}]
  }
  set to_target [expr {$target eq "" ? -1 : [distance [centre $target] $group_centre]}]
  lappend rows [list $group [distance $register_centre $group_centre] $nearest $farthest $group_centre $missing $to_target]
}
set rows [lsort -real -index 1 $rows]

# Write the table
set stream [open $report w]
puts $stream "# Spare reach of [llength $registers] registers ($patterns) in $database"
puts $stream "# Manhattan distances in um from the registers' centre, and from the nearest and farthest register,"
puts $stream "# to each spare group's centre, and from the gate that takes the change ([expr {$target eq "" ? "none given" : $target_name}]);"
puts $stream "# kinds needed: $kinds"
puts $stream [format "registers_centre %.1f %.1f" {*}[lmap value $register_centre {expr {$value / $unit}}]]
puts $stream [format "%-10s %8s %8s %8s %8s %16s  %s" group centre nearest farthest gate position missing]
set shown 0
set usable 0
foreach row $rows {
  lassign $row group reach nearest farthest position missing to_target
  if {![llength $missing]} {
    incr usable
  }
  if {$shown < $listed || (![llength $missing] && $usable == 1)} {
    puts $stream [format "%-10s %8.1f %8.1f %8.1f %8.1f %7.1f,%7.1f  %s" $group $reach $nearest $farthest $to_target \
      [expr {[lindex $position 0] / $unit}] [expr {[lindex $position 1] / $unit}] \
      [expr {[llength $missing] ? $missing : "none"}]]
    incr shown
  }
}
close $stream
set first [lsearch -index 5 -exact $rows {}]
if {$first < 0} {
  puts "spare distance: FAIL, no group holds every needed kind free"
  exit 1
}
lassign [lindex $rows $first] group reach
puts [format "spare distance: nearest usable group %s, %.1f um from the registers' centre, %d of %d groups usable, see %s" \
  $group $reach $usable [dict size $groups] $report]
