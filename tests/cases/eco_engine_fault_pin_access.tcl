# Planted router fault for the ECO stage's retry path: the metal resize of eco_engine_resize.tcl, with the first
# call of the metal-mode router ending as the router does on a pin without an access point (DRT-1231), naming
# net1194. The stage must route net1194 again, and every later call routes as usual, so the stage ends as the
# resize does.
eco_resize _15998_ spare_g09_inv2
rename route_metal_only eco_test_route_metal_only
set ::eco_test_router_calls 0
proc route_metal_only {args} {
  if {[incr ::eco_test_router_calls] == 1} {
    error "\[ERROR DRT-1231\] planted by the test: pin output1194/A of net net1194 has no access point"
  }
  eco_test_route_metal_only {*}$args
}
