# Metal-only test change that must stop the stage: the head table's read enable is moved straight onto the output
# of the inserter's stage-1 register, past its gate and hold buffer. The memory needs 50 ps of hold, so the path
# misses hold at FF, and only a new hold buffer in the base layers would mend it.
eco_move_pin u_match.u_inserter.u_head_table.u_table.u_macro/ren_in _04775_
