# Metal-only test change on the quad engine that must stop the stage: write address bit 5 of the token buffer's
# second memory is moved off its logic and hold buffer onto the output of the slot register beside them,
# g_slot[2].slot_data_q[47]. The memory needs 50 ps of hold, so the path misses hold at FF, and only a new hold
# buffer in the base layers would mend it.
eco_move_pin {u_token_buffer.g_buffer[1].u_memory.u_macro/waddr_in[5]} _01290_
