# Metal-mode guard: an insertion through the input buffer input1116, which is no spare, must stop the stage.
eco_insert_buffer net1194 {output1194/A} input1116
