# Metal-mode guard on the quad engine: the spare inverter of the out_last change is named again for a resize,
# which must stop the stage.
eco_connect_spare spare_g08_inv1 {A net1346 Y eco_out_last_inverted}
eco_move_pin output1346/A eco_out_last_inverted
eco_resize _15998_ spare_g08_inv1
