# Metal-only test change on the quad engine: out_last leaves the engine inverted, through the spare inverter of
# group 8, the free inverter nearest to the port buffer output1346. The equivalence check against the synthesized
# netlist must fail at out_last and nowhere else.
eco_connect_spare spare_g08_inv1 {A net1346 Y eco_out_last_inverted}
eco_move_pin output1346/A eco_out_last_inverted
