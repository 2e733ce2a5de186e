# Flat timing of the slice

source scripts/flat_load.tcl

set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir
set report_file $report_dir/timing_${mode}_[string tolower $corner].rpt
close [open $report_file w]

# Return the path end with the least slack among those given, or nothing
proc worst_of {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Return a path end in words: slack, start and end
proc describe {end} {
  format "%.1f ps, from %s to %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Judge setup and hold over the whole design
set failed 0
foreach {side check} {max setup min hold} {
  set worst [worst_of [find_timing_paths -path_delay $side -group_path_count 1]]
  if {$worst eq ""} {
    give_up "no $check path was found in mode $mode"
  }
  set total [total_negative_slack -$side]
  puts [format "flat timing: %s %s %s worst %s (%s), total negative %.1f ps" $mode $corner $check [describe $worst] $label $total]
  if {[get_property $worst slack] < 0} {
    set failed 1
  }
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file

  # Show the worst path that crosses an engine boundary, which neither level sees alone
  if {[llength $engines]} {
    set boundary [get_pins -of_objects [get_cells $engines]]
    set crossing [worst_of [find_timing_paths -path_delay $side -through $boundary -group_path_count 1]]
    if {$crossing eq ""} {
      give_up "no $check path crosses an engine boundary in mode $mode"
    }
    puts "flat timing: $mode $corner $check across the boundary [describe $crossing]"
    report_checks -path_delay $side -through $boundary -format full_clock_expanded -digits 1 >> $report_file
  }
}
puts "flat timing: paths in $report_file"

# List the ring paths near zero, which a metal change beside the ring could move
source scripts/ring_paths.tcl
report_ring_paths "flat $mode [string tolower $corner]"

if {$failed} {
  puts "flat timing: FAIL, $mode $corner has negative slack"
  exit 1
}
puts "flat timing: PASS, $mode $corner"
