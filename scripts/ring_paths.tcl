# Ring paths near zero slack

# Print every path of the register ring whose setup or hold slack lies within the window (ps) in the loaded mode
# and corner, or the only corner loaded when none is given, one line each, with a label, and return how many were
# printed. A ring path is launched or captured by ring_clk, or starts or ends at a ring port. An empty search is
# printed too, so that the log shows it ran.
proc report_ring_paths {label {corner ""} {window 10}} {
  set count 0
  set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set heading [string trim "$label [string tolower $corner]"]
  foreach {side check} {max setup min hold} {
    set ends {}
    foreach direction {-from -to} {
      lappend ends {*}[find_timing_paths -path_delay $side {*}$scope $direction [get_clocks ring_clk] \
        -slack_max $window -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
    }
    set seen [dict create]
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      if {[dict exists $seen $start,$finish]} {
        continue
      }
      dict set seen $start,$finish 1
      set clocks {}
      foreach key {startpoint_clock endpoint_clock} {
        set clock [get_property $end $key]
        if {$clock ne ""} {
          lappend clocks [get_name $clock]
        }
      }
      if {"ring_clk" ni $clocks && ![string match ring_* $start] && ![string match ring_* $finish]} {
        continue
      }
      puts [format "ring path: %s %s %.1f ps, from %s to %s" $heading $check [get_property $end slack] \
        $start $finish]
      incr count
    }
  }
  puts "ring path: $heading, $count ring paths within $window ps of zero"
  return $count
}
