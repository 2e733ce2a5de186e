# Compare and hash-chain steps

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/bpc_engine/setup.tcl

# Load the stage at the slow corner, with the routes extracted once they exist
set stage $::env(STEP_STAGE)
set ::clock_tree_built [expr {$stage ni {global_place detail_place}}]
load_stage $stage SS
if {$stage in {detail_route fill final}} {
  time_extracted_routes
} else {
  estimate_parasitics -placement
}

# Report the worst path that leaves each step's macro read data
set steps {
  compare        {u_match.u_history.u_even.u_macro u_match.u_history.u_odd.u_macro}
  head_to_chain  {u_match.u_inserter.u_head_table.u_table.u_macro}
  chain_read     {u_match.u_inserter.u_chain.g_bank[0].u_bank.u_macro u_match.u_inserter.u_chain.g_bank[1].u_bank.u_macro}
}
set failed 0
foreach {step macros} $steps {
  set pins {}
  foreach macro $macros {
    set found [get_pins -quiet $macro/rdata_out*]
    if {[llength $found] == 0} {
      puts "step: $step FAIL, no read data pins on $macro"
      set failed 1
    }
    lappend pins {*}$found
  }
  if {[llength $pins] == 0} {
    continue
  }
  set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "step: $step FAIL, no timed path from its read data"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  report_checks -from $pins -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
  puts [format "step: %s %.1f ps from the read data to %s" $step $slack $endpoint]
  if {$slack < 0} {
    set failed 1
  }
}

if {$failed} {
  puts "step: FAIL at $stage"
  exit 1
}
puts "step: PASS at $stage, every step closes in one cycle"
