# Metal-mode guard on the quad engine: an insertion through the input buffer input1200, which is no spare, must
# stop the stage.
eco_insert_buffer net1346 {output1346/A} input1200
