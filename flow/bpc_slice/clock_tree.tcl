# Slice clock tree

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/bpc_slice/setup.tcl

load_stage detail_place {SS FF}

# Estimate clock wires on M5, where the tree is routed, instead of the platform's average
set_wire_rc -clock -layer M5

# Size the clock gates by their loads before the tree is built
size_clock_gates R

# Build both trees with a bounded skew, so that skew is not spent on data paths.
# The memories stay on clk: the builder gives each memory clock pin a leaf of its own in the register tree,
# which arrived within the registers' spread, while taking them off and hanging them on later leaves arrived up to 70 ps late.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew \
  -max_sink_slew $clock_max_slew \
  -apply_ndr none

# Widen and space the trunks
create_ndr -name clock_trunk -width *2 -spacing *2
assign_trunk_rule clk clock_trunk
assign_trunk_rule ring_clk clock_trunk

report_cts
detailed_placement

# Time with the built tree, then repair setup at SS and hold at FF
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_hold_in_shift
detailed_placement
check_placement -verbose

save_stage clock_tree

estimate_parasitics -placement
report_stage_timing
