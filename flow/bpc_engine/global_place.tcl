# Engine global placement

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/bpc_engine/setup.tcl

load_stage power

# Spread the cells for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

# Add the spare groups, before the stitching so that their flops join the chains
add_spare_groups $spare_groups $spare_mix $spare_units $spare_cover [lmap chain $scan_chains {lindex $chain 0}] scan_en

# Stitch the chains by location
stitch_scan_chains $scan_chains $sync_first_stage

# Buffer every port. The functional constraints hold scan_en at 0, and buffer_ports passes over such an input.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port_buffer -net_name scan_en_buffered
hold_port_buffers

# Repair slew, capacitance and fanout on the placed wires
estimate_parasitics -placement
repair_design

save_stage global_place
