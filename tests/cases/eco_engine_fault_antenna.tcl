# Planted fault in the antenna count: after a clean route, the antenna check reports two violations.
# In metal mode no diode may be added, so the stage must stop, before anything is saved.
eco_resize _15998_ spare_g09_inv2
rename check_antennas eco_test_check_antennas
proc check_antennas {args} {
  eco_test_check_antennas {*}$args
  return 2
}
