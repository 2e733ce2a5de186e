# Trial of the engine's detailed routing stage with other router options, from its global route. It routes and
# reroutes the nets at the violations as the stage does, prints what each call left, and saves nothing.

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/bpc_engine/setup.tcl

set ::clock_tree_built 1
load_stage global_route {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
set report $::env(ROUTE_TRIAL_REPORT)
set options [concat [list -output_drc $report -verbose 1 -droute_end_iter $route_iterations] $::env(ROUTE_TRIAL_OPTIONS)]

# Count the violations of a router report; a report that cannot be read stops the trial
proc trial_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

puts "trial: options [expr {$::env(ROUTE_TRIAL_OPTIONS) eq "" ? "none" : $::env(ROUTE_TRIAL_OPTIONS)}]"
detailed_route {*}$options
puts "trial: first call left [trial_count $report]"
for {set round 1} {$round <= 5} {incr round} {
  set nets [nets_at_violations $report]
  if {![llength $nets]} {
    break
  }
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route {*}[lreplace $options end+1 end -or_seed $round]
  puts "trial: round $round, [llength $nets] nets, left [trial_count $report]"
}
