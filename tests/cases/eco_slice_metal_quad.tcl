# Metal-only test change on the quad slice: m_axis_tlast leaves the slice inverted, through the spare inverter of
# group 19, the free inverter nearest to the port buffer output8658. The equivalence check against the synthesized
# netlist must fail at m_axis_tlast and nowhere else.
eco_connect_spare spare_g19_inv1 {A net3099 Y eco_m_axis_tlast_inverted}
eco_move_pin output8658/A eco_m_axis_tlast_inverted
