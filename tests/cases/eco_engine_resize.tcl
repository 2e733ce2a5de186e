# Metal-only test change: the inverter that drives the out_last port buffer moves onto the larger spare inverter of
# group 9. The logic is unchanged, so the equivalence check must pass.
eco_resize _15998_ spare_g09_inv2
