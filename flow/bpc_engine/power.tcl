# Engine power grid

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/bpc_engine/setup.tcl

load_stage floorplan

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build rails under the rows and straps on M5 and M6.
# The M6 straps are the engine's supply pins, which the slice crosses with M7.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross every memory's M4 supply bars with dense M5 straps.
# The memory grid's halo is kept inside the row cut, so that the last rail beside a memory still meets a core strap.
define_pdn_grid -name memories -voltage_domains Core -macro -default -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Check that every supply net is joined up
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage power
