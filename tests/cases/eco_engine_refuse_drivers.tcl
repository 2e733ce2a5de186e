# Metal-mode guard: a spare buffer that drives net1194 beside its inverter must stop the stage.
eco_connect_spare spare_g09_buf2 {A _04812_ Y net1194}
