# Metal-mode list that moves a pin onto a net that the layout does not hold. The stage must stop before anything
# is saved.
eco_move_pin output1194/A net1194_x
