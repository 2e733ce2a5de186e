# Metal-mode guard: moving an inverter onto a spare buffer must stop the stage.
eco_resize _15998_ spare_g09_buf2
