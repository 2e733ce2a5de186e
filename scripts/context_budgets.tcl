# Engine budgets in the placed contexts

source scripts/flat_load.tcl

if {$top ne "bpc_slice"} {
  give_up "the engine contexts exist only in bpc_slice, not in $top"
}
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set engine_sdc $::env(CONTEXT_ENGINE_SDC)
set context_dir $::env(CONTEXT_DIR)
file mkdir $context_dir

# Run the engine's constraints in an interpreter of their own and keep what they set: the period and
# uncertainty of each clock and the delays on each port pattern. Every other command is left out.
proc engine_budgets {sdc_file mode} {
  set reader [interp create]
  $reader eval [list set ::BPC_MODE $mode]
  $reader eval {
    set ::periods {}
    set ::uncertainty {}
    set ::delays {}
    proc unknown {args} { return "" }
    proc source {args} { return "" }
    proc get_ports {patterns} { return $patterns }
    proc get_clocks {names} { return $names }
    proc all_clocks {} { return "*" }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc create_clock {args} {
      set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
      set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
      if {$name eq "" || ![string is double -strict $period]} {
        error "clock not understood: $args"
      }
      dict set ::periods $name $period
    }
    proc set_clock_uncertainty {side value clocks} {
      foreach clock $clocks {
        dict set ::uncertainty $clock [string trimleft $side -] $value
      }
    }
    proc record_delay {direction arguments} {
      set clock ""
      set side ""
      set value ""
      set ports {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -clock { set clock [lindex $arguments [incr index]] }
          -max - -min { set side [string trimleft $word -] }
          -add_delay {}
          default {
            if {$value eq "" && [string is double -strict $word]} {
              set value $word
            } else {
              lappend ports {*}$word
            }
          }
        }
      }
      if {$clock eq "" || $side eq "" || $value eq "" || ![llength $ports]} {
        error "port delay not understood: $arguments"
      }
      lappend ::delays [list $direction $clock $side $value $ports]
    }
    proc set_input_delay {args} { record_delay input $args }
    proc set_output_delay {args} { record_delay output $args }
  }
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  if {[catch {$reader eval $text} message]} {
    interp delete $reader
    give_up "$sdc_file could not be read for its budgets: $message"
  }
  set result [list [$reader eval {set ::periods}] [$reader eval {set ::uncertainty}] [$reader eval {set ::delays}]]
  interp delete $reader
  return $result
}

# Return a clock's uncertainty of one side, from its own entry or from all clocks
proc uncertainty_of {table clock side} {
  foreach key [list $clock *] {
    if {[dict exists $table $key $side]} {
      return [dict get $table $key $side]
    }
  }
  give_up "$::engine_sdc sets no $side uncertainty on $clock"
}

lassign [engine_budgets $engine_sdc $mode] periods uncertainties delays
puts "context: $mode $corner, budgets from $engine_sdc, [llength $delays] port delays"

# Sort the engine's ports into groups with their budgets
# A port takes a scan group by its name, and the link or ring group by the clock its delay counts from.
set reference_copy [lindex $engines 0]
set engine_ports {}
foreach pin [get_pins $reference_copy/*] {
  lappend engine_ports [string range [get_full_name $pin] [string length $reference_copy/] end]
}
set groups {}
foreach delay $delays {
  lassign $delay direction clock side value patterns
  if {$clock ni {clk ring_clk}} {
    give_up "$engine_sdc times a port on $clock, which has no group here"
  }
  foreach pattern $patterns {
    set matched 0
    foreach port $engine_ports {
      if {![string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        continue
      }
      incr matched
      set kind [expr {$clock eq "clk" ? "link" : "ring"}]
      if {[string match scan_* $port]} {
        set kind [expr {$clock eq "clk" ? "scan" : "ring scan"}]
      }
      set group "$kind ${direction}s"
      dict set groups $group clock $clock
      dict set groups $group direction $direction
      dict set groups $group ports $port $side $value
    }
    if {!$matched} {
      give_up "$engine_sdc names $pattern, which matches no engine port"
    }
  }
}
dict for {group entries} $groups {
  dict for {port sides} [dict get $entries ports] {
    foreach side {max min} {
      if {![dict exists $sides $side]} {
        give_up "$engine_sdc gives $port no -$side delay on [dict get $entries clock]"
      }
    }
  }
}

# Read the early and late times of one clock at a pin from report_arrival or report_required.
# Return {rise_early rise_late fall_early fall_late}, each empty where the timer has no time.
proc times_at {command pin clock} {
  with_output_to_variable text [list $command -digits 6 $pin]
  set found {{} {} {} {}}
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\((\S+) [\^v]\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> row_clock rise_early rise_late fall_early fall_late]} {
      give_up "$command line not understood at [get_full_name $pin]: $line"
    }
    if {$row_clock ne $clock} {
      continue
    }
    set index 0
    foreach value [list $rise_early $rise_late $fall_early $fall_late] {
      if {$value ne "---"} {
        if {![string is double -strict $value]} {
          give_up "$command gave $value at [get_full_name $pin]"
        }
        set old [lindex $found $index]
        set late [expr {$index % 2}]
        if {$old eq "" || ($late && $value > $old) || (!$late && $value < $old)} {
          lset found $index $value
        }
      }
      incr index
    }
  }
  return $found
}

# Return the latest or the earliest of the values given, leaving out empty ones
proc extreme {side values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$values]
}

# Measure each copy's mean register clock arrival, as at_mean_arrival resolves it for the engine alone:
# rising-edge registers of the clock, without memories or clock gates, each midway between early and late.
# The register nearest the mean is the one the engine's constraints would take as their reference pin.
set clock_rows {}
foreach clock {clk ring_clk} {
  foreach engine $engines {
    set count($engine,$clock) 0
    set sum($engine,$clock) 0.0
  }
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set engine [lindex [split $name /] 0]
    if {$engine ni $engines} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    lassign [times_at report_arrival $pin $clock] early late
    if {$early eq "" || $late eq ""} {
      give_up "no rising $clock arrival at $name"
    }
    set midway [expr {($early + $late) / 2.0}]
    lappend sinks($engine,$clock) [list $name $midway]
    incr count($engine,$clock)
    set sum($engine,$clock) [expr {$sum($engine,$clock) + $midway}]
  }
  foreach engine $engines {
    if {$count($engine,$clock) == 0} {
      give_up "no register of $engine is clocked by $clock"
    }
    set mean($engine,$clock) [expr {$sum($engine,$clock) / $count($engine,$clock)}]
    set nearest ""
    foreach sink [lsort -index 0 $sinks($engine,$clock)] {
      lassign $sink name midway
      set offset [expr {abs($midway - $mean($engine,$clock))}]
      if {$nearest eq "" || $offset < $nearest_offset} {
        set nearest $name
        set nearest_offset $offset
        set nearest_arrival $midway
      }
    }
    set pin_arrival [lindex [times_at report_arrival [get_pins $engine/$clock] $clock] 1]
    if {$pin_arrival eq ""} {
      give_up "no $clock arrival at $engine/$clock"
    }
    set at_pin($engine,$clock) $pin_arrival
    puts [format "context: %s %s %s %s mean %.1f ps over %d registers, reference %s at %.1f, clock pin %.1f" \
      $mode $corner $engine $clock $mean($engine,$clock) $count($engine,$clock) $nearest $nearest_arrival $pin_arrival]
    lappend clock_rows [format "%-6s %-6s %-10s %-9s %9d %9.1f %9.1f %9.1f  %s" $mode $corner $engine $clock \
      $count($engine,$clock) $mean($engine,$clock) $nearest_arrival $pin_arrival $nearest]
  }

  # Give the spread of the clock pin arrivals over the four copies
  set arrivals [lmap engine $engines { set at_pin($engine,$clock) }]
  set spread [expr {[extreme max $arrivals] - [extreme min $arrivals]}]
  puts [format "context: %s %s %s clock pin spread %.1f ps over %d copies" $mode $corner $clock $spread [llength $engines]]
  lappend clock_rows [format "%-6s %-6s %-10s %-9s %9s %9s %9s %9.1f  %s" $mode $corner spread $clock - - - $spread \
    "latest less earliest clock pin arrival"]
}

# Return the leaf pins inside the copy on a boundary pin's net
proc copy_leaves {engine pin} {
  set inside {}
  set iterator [sta::Pin_connected_pin_iterator $pin]
  while {[$iterator has_next]} {
    set leaf [$iterator next]
    if {![get_property $leaf is_hierarchical] && [string first $engine/ [get_full_name $leaf]] == 0} {
      lappend inside $leaf
    }
  }
  $iterator finish
  return $inside
}

# Judge each copy and group
# Each time is read at the copy's own cells on the boundary net, its port buffers' inputs or its output driver.
# The engine buffers every port at its pin, so that time is the pin's, and the top's wire counts in the top's share.
# The engine meets an output budget B with data that arrives by period + mean - setup uncertainty - B, so the
# top's share is period + mean - setup uncertainty - required, and at hold mean + hold uncertainty - hold requirement.
set budget_rows {}
set unconnected {}
set groups_judged 0
set misses {}
foreach engine $engines {
  foreach group [lsort [dict keys $groups]] {
    set clock [dict get $groups $group clock]
    set direction [dict get $groups $group direction]
    set period [dict get $periods $clock]
    set reference $mean($engine,$clock)
    set worst_margin ""
    foreach port [lsort -dictionary [dict keys [dict get $groups $group ports]]] {
      set pin [get_pins $engine/$port]
      set inside [copy_leaves $engine $pin]
      if {![llength $inside]} {
        lappend unconnected $engine/$port
        lappend budget_rows [format "%-6s %-6s %-10s %-18s %-6s %9s %9s %9s  %s" \
          $mode $corner $engine $group none - - - "$engine/$port, no cell inside the copy"]
        continue
      }

      # Pick the time to read at the copy's leaf pins
      switch -- $direction,$check {
        input,setup { set command report_arrival; set side max }
        input,hold { set command report_arrival; set side min }
        output,setup { set command report_required; set side min }
        output,hold { set command report_required; set side max }
      }
      set values {}
      foreach leaf $inside {
        if {[get_property $leaf direction] ne $direction} {
          continue
        }
        lassign [times_at $command $leaf $clock] rise_early rise_late fall_early fall_late
        set value [extreme $side [expr {$check eq "setup" ? [list $rise_late $fall_late] : [list $rise_early $fall_early]}]]
        if {$value eq ""} {
          give_up "no $clock time from $command at [get_full_name $leaf] for $engine/$port"
        }
        lappend values $value
      }
      if {![llength $values]} {
        give_up "$engine/$port has no [expr {$direction eq "input" ? "load" : "driver"}] inside the copy"
      }
      set value [extreme $side $values]

      # Turn the time into the engine's side of the budget
      set budget [dict get $groups $group ports $port [expr {$check eq "setup" ? "max" : "min"}]]
      if {$direction eq "input"} {
        set figure [expr {$value - $reference}]
      } elseif {$check eq "setup"} {
        set figure [expr {$period + $reference - [uncertainty_of $uncertainties $clock setup] - $value}]
      } else {
        set figure [expr {$reference + [uncertainty_of $uncertainties $clock hold] - $value}]
      }
      set margin [expr {$check eq "setup" ? $budget - $figure : $figure - $budget}]
      if {$worst_margin eq "" || $margin < $worst_margin} {
        set worst_margin $margin
        set worst_figure $figure
        set worst_budget $budget
        set worst_pin $engine/$port
      }
    }
    if {$worst_margin eq ""} {
      give_up "no port of the $group of $engine reaches a cell inside it"
    }
    incr groups_judged
    set verdict ""
    if {$worst_margin < 0} {
      set verdict ", over budget"
      lappend misses "$engine $group"
    }
    puts [format "context: %s %s %s %s %s %.1f ps at %s, budget %s, margin %.1f%s" \
      $mode $corner $engine $group $check $worst_figure $worst_pin $worst_budget $worst_margin $verdict]
    lappend budget_rows [format "%-6s %-6s %-10s %-18s %-6s %9.1f %9.1f %9.1f  %s" \
      $mode $corner $engine $group $check $worst_figure $worst_budget $worst_margin $worst_pin]
  }
}

# Name the ports that no cell of the engine uses, which no budget can bind
if {[llength $unconnected]} {
  puts "context: $mode $corner not judged, no cell inside the copy: [join $unconnected {, }]"
}

# Write this mode and corner's rows for the table
set part [open $context_dir/budgets_${mode}_$corner.part w]
puts $part [format "%-6s %-6s %-10s %-18s %-6s %9s %9s %9s  %s" mode corner copy group check figure budget margin pin]
puts $part [join $budget_rows "\n"]
close $part
set part [open $context_dir/clocks_${mode}_$corner.part w]
puts $part [format "%-6s %-6s %-10s %-9s %9s %9s %9s %9s  %s" mode corner copy clock registers mean reference "clock pin" "reference pin"]
puts $part [join $clock_rows "\n"]
close $part

if {[llength $misses]} {
  puts "context: $mode $corner over budget in [llength $misses] of $groups_judged groups: [join $misses {, }]"
  exit 1
}
puts "context: $mode $corner within budget in all $groups_judged groups"
