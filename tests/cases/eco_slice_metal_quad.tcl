# Metal-only test change on the quad slice: m_axis_tlast leaves the slice inverted, through the spare inverter of
# group 17, the free inverter nearest to the port buffer output8680. The equivalence check against the synthesized
# netlist must fail at m_axis_tlast and nowhere else.
eco_connect_spare spare_g17_inv1 {A net3107 Y eco_m_axis_tlast_inverted}
eco_move_pin output8680/A eco_m_axis_tlast_inverted
