# Clock insertion and skew across both levels

source scripts/flat_load.tcl

set clock_name clk
set max_insertion 600
set max_skew 100
if {[info exists ::env(CLOCK_MAX_INSERTION)]} {
  set max_insertion $::env(CLOCK_MAX_INSERTION)
}
if {[info exists ::env(CLOCK_MAX_SKEW)]} {
  set max_skew $::env(CLOCK_MAX_SKEW)
}
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  give_up "no clock $clock_name in $sdc_file"
}

# Collect the clock pins of the flops and of the memories
# A register file's write clock pin drives no output, so all_registers leaves it out and the memories are searched apart.
set sinks [all_registers -clock $clock -clock_pins]
foreach memory [get_cells -hierarchical -filter is_memory==1] {
  foreach pin [get_pins -of_objects $memory] {
    if {[get_property $pin is_clock] && $clock_name in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend sinks $pin
    }
  }
}

# Sort each sink into its level and kind
set classes {{engine flops} {engine macros} {top flops} {top macros}}
foreach class $classes {
  set count($class) 0
}
array set seen {}
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[info exists seen($name)]} {
    continue
  }
  set seen($name) 1
  set instance [get_cells -of_objects $pin]
  set kind [expr {[get_property $instance is_memory] ? "macros" : "flops"}]
  set level [expr {$top eq "bpc_engine" ? "engine" : "top"}]
  set copy ""
  foreach engine $engines {
    if {[string first $engine/ $name] == 0} {
      set level engine
      set copy $engine
    }
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    lappend unclocked $name
    continue
  }
  foreach group [list "$level $kind" $copy all] {
    if {$group eq ""} {
      continue
    }
    incr count($group)
    if {![info exists latest($group)] || $arrival > $latest($group)} {
      set latest($group) $arrival
      set latest_pin($group) $name
    }
    if {![info exists earliest($group)] || $arrival < $earliest($group)} {
      set earliest($group) $arrival
      set earliest_pin($group) $name
    }
  }
}
if {[llength $unclocked]} {
  give_up "[llength $unclocked] clock pins have no arrival of $clock_name, for example [lindex $unclocked 0]"
}
if {![info exists count(all)]} {
  give_up "no clock pin of $clock_name was found"
}

# Print the arrivals of each class and engine copy
# Both figures take the late arrival of the rising edge, derates included, so that the skew holds no derate spread.
# An engine copy also shows the arrival at its clock pin, which is the top's share of the insertion.
puts "clock tree: $clock_name $mode $corner, $count(all) sinks, $label parasitics, late arrivals in ps"
puts [format "clock tree: %-16s %6s %9s %9s %7s %7s" class sinks earliest latest spread "at pin"]
foreach group [concat $classes $engines] {
  if {![info exists count($group)] || $count($group) == 0} {
    if {$group in $classes && ($top eq "bpc_slice" || [string match engine* $group])} {
      give_up "no sink of class $group was found"
    }
    continue
  }
  set at_pin "-"
  if {$group in $engines} {
    set at_pin [format %.1f [get_property [get_pins $group/$clock_name] arrival_max_rise]]
  }
  puts [format "clock tree: %-16s %6d %9.1f %9.1f %7.1f %7s" $group $count($group) \
    $earliest($group) $latest($group) [expr {$latest($group) - $earliest($group)}] $at_pin]
}

# Judge insertion and skew over every sink
set insertion $latest(all)
set skew [expr {$latest(all) - $earliest(all)}]
puts [format "clock tree: insertion %.1f ps (at most %s), at %s" $insertion $max_insertion $latest_pin(all)]
puts [format "clock tree: skew %.1f ps (at most %s), from %s to %s" $skew $max_skew $earliest_pin(all) $latest_pin(all)]
set failed 0
if {$insertion > $max_insertion} {
  puts "clock tree: insertion misses its target"
  set failed 1
}
if {$skew > $max_skew} {
  puts "clock tree: skew misses its target"
  set failed 1
}
if {$failed} {
  puts "clock tree: FAIL"
  exit 1
}
puts "clock tree: PASS"
