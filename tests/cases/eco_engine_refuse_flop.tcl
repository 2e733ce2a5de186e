# Metal-mode guard: moving a register onto a spare flop must stop the stage.
eco_resize {u_ring_node.ring_data[2]$_DFF_P_} spare_g09_flop1
