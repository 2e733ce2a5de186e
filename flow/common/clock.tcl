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
