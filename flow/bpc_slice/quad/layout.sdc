# Layout constraints of the quad slice: the slice's constraints and, once the tree is built, a guard on the engines'
# link port budgets in func mode (flow/bpc_slice/quad/budget_guard.tcl), which tightens the constraints and relaxes
# none. The layout stages read this file; the sign-off, the exported constraints and the timing views read the
# slice's constraints alone, and make check-context judges the budgets on the finished layout.
source constraints/bpc_slice.sdc

if {$mode eq "func" && [info exists ::clock_tree_built] && $::clock_tree_built} {
  source flow/bpc_slice/quad/budget_guard.tcl
  budget_guard $core_period 40 10
}
