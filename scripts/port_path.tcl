# Worst paths from one input port of the routed slice

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/bpc_slice/setup.tcl

# Time the final database at the slow corner with its extracted routes, as the timing views are written
set ::env(BPC_PORT_DRIVERS) 0
set ::clock_tree_built 1
load_stage final SS
time_extracted_routes

set port [get_ports -quiet $::env(PORT_FROM)]
if {[llength $port] != 1} {
  puts "port path: FAIL, no single port $::env(PORT_FROM)"
  exit 1
}
foreach side {max min} {
  set paths [find_timing_paths -from $port -path_delay $side]
  if {[llength $paths] == 0} {
    puts "port path: FAIL, no $side path from $::env(PORT_FROM)"
    exit 1
  }
  report_checks -from $port -path_delay $side -format full_clock_expanded -fields {cap slew} -digits 1
  set path [lindex $paths 0]
  puts [format "port path: %s %s slack %.1f ps, to %s" $::env(PORT_FROM) \
    [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
