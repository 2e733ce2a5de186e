# Planted router fault: the metal-mode router ends with an error other than a pin without an access point.
# The stage must stop at once with the router's message, before anything is saved.
eco_resize _15998_ spare_g09_inv2
proc route_metal_only {args} {
  error "planted by the test: the router ended with an error"
}
