# Clock tree helpers

# Give the trunk of a clock (the nets from the port that drive no register) a non-default rule.
proc assign_trunk_rule {port rule} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port] getNet]]
  set trunk {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set next {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks == 0} {
      lappend trunk $net
      lappend pending {*}$next
    }
  }
  foreach net $trunk {
    assign_ndr -ndr $rule -net [$net getName]
  }
  puts "trunk of $port: [llength $trunk] nets under rule $rule"
}

# Size each clock gate by the registers it drives. The wrapper instantiates the weakest gate, whose edge
# reached 200 ps behind a leaf buffer, and the tree builder does not resize gates.
proc size_clock_gates {flavor} {
  set db [ord::get_db]
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    if {$sinks <= 4} {
      set drive 1
    } elseif {$sinks <= 16} {
      set drive 2
    } elseif {$sinks <= 32} {
      set drive 3
    } else {
      set drive 4
    }
    $inst swapMaster [$db findMaster ICGx${drive}_ASAP7_75t_$flavor]
    dict incr counts ICGx$drive
  }
  puts "clock gates sized: $counts"
}
