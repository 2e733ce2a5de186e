# Planted router fault: after every call, the metal-mode router's report holds one spacing violation on net1194,
# as when a route does not close. The stage must route the nets there again five times and then stop, before
# anything is saved.
eco_resize _15998_ spare_g09_inv2
rename route_metal_only eco_test_route_metal_only
proc route_metal_only {args} {
  eco_test_route_metal_only {*}$args
  set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  set file [open $report a]
  puts $file "violation type: Metal Spacing (planted by the test)"
  puts $file "\tsrcs: net:net1194"
  puts $file "\tbbox = (80.0000, 60.0000) - (80.0200, 60.0200) on Layer M2"
  close $file
}
