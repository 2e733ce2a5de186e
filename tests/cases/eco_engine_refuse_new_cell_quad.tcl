# Metal-mode guard on the quad engine: an insertion of a new buffer must stop the stage.
eco_insert_buffer net1346 {output1346/A} BUFx2_ASAP7_75t_R
