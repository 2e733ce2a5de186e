# Turbot-BPC slice, the specification's limits
kind = "block"
kit = "asap7"

# twice the top's own estimate of 15,000 cells, engines aside
cells = 30000

[limits]
# 3% per rail across both levels, 2.5% of it at the top
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 5.0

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

# input stream; s_axis_tready takes the stated output delay
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.62]

# output stream; m_axis_tready takes the larger stated delay
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained rate, 256 FP32 values per 540 core cycles
[[goal]]
figure = "bench_block_cycles"
max = 540

# the 2:1 outline fixed at the RTL freeze, 420.12 x 210.06 um
[[goal]]
figure = "die_area_um2"
max = 88251
