# Slice power grid

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/bpc_slice/setup.tcl

load_stage floorplan

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build rails and M5 and M6 straps in the strip, M7 straps over the whole outline, and M8 and M9 for the bumps.
# The M5 and M6 straps stop at the engines, whose abstracts block those layers.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $strap_pitch_m7 -offset 2.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $strap_pitch_top -offset $strap_offset_top
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $strap_pitch_top -offset $strap_offset_top -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts apart, because the default arrays break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the M7 straps to every engine's M6 supply pins
define_pdn_grid -name engines -voltage_domains Core -macro -cells bpc_engine -grid_over_pg_pins
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

# Cross each SRAM's M4 supply bars with dense M5 straps.
# The SRAM grid's halo is kept inside the row cut, so that the last rail beside an SRAM still meets a core strap.
define_pdn_grid -name memories -voltage_domains Core -macro -cells fakeram7_256x256 -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Check that every supply net is joined up
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage power
