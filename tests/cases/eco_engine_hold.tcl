# Metal-only test change that must stop the stage: the read address bit 5 of the history's even memory is moved
# straight onto the output of the matcher's s2_next_source[9] register, past its logic and hold buffer. The memory
# needs 50 ps of hold, so the path misses hold at FF, and only a new hold buffer in the base layers would mend it.
eco_move_pin {u_match.u_history.u_even.u_macro/raddr_in[5]} _03638_
