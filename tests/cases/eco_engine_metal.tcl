# Metal-only test change: out_last leaves the engine inverted, through the spare inverter of group 9.
# The equivalence check against the synthesized netlist must fail at out_last and nowhere else.
eco_connect_spare spare_g09_inv1 {A net1194 Y eco_out_last_inverted}
eco_move_pin output1194/A eco_out_last_inverted
