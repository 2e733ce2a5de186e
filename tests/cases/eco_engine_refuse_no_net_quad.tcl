# Metal-mode list on the quad engine that moves a pin onto a net that the layout does not hold. The stage must stop
# before anything is saved.
eco_move_pin output1346/A net1346_x
