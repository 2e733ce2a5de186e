# Metal-mode list that names an instance that the layout does not hold. The stage must stop before anything is
# saved.
eco_resize _15998_x spare_g09_inv2
