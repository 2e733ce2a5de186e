# Metal-mode guard: a resize to a master instead of a spare must stop the stage.
eco_resize _15998_ INVx2_ASAP7_75t_R
