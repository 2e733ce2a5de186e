# Planted router fault: every call of the metal-mode router ends as on a pin without an access point (DRT-1231),
# naming net1194. The stage must stop after its third attempt, before anything is saved.
eco_resize _15998_ spare_g09_inv2
proc route_metal_only {args} {
  error "\[ERROR DRT-1231\] planted by the test: pin output1194/A of net net1194 has no access point"
}
