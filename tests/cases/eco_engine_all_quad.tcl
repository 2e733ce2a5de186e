# All-mode test change on the quad engine: a larger master for the inverter that drives the out_last port buffer,
# and a new buffer between them. Both cells are legalized among the locked cells, and the repair runs after the
# route.
eco_resize _15998_ INVx2_ASAP7_75t_R
eco_insert_buffer net1346 {output1346/A} BUFx2_ASAP7_75t_R
