# Turbot-BPC plane engine, the specification's limits
kind = "block"
kit = "asap7"

# twice the engine's own estimate of 22,000 cells
cells = 44000

[limits]
# 3% per rail across both levels, 0.5% of it inside the engine
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeram_256x64 = 1.5

# core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

# core clock pin carries the scan shift clock
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# register ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# any other clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.040]

# the outline fixed at the RTL freeze, 89.532 x 118.8 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 10637
