# Metal-mode guard: an insertion of a new buffer must stop the stage.
eco_insert_buffer net1194 {output1194/A} BUFx2_ASAP7_75t_R
