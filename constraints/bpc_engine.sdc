# Plane engine constraints

# select mode
set mode func
if {[info exists ::BPC_MODE]} {
  set mode $::BPC_MODE
} elseif {[info exists ::env(BPC_MODE)]} {
  set mode $::env(BPC_MODE)
}
if {$mode ni {func shift}} {
  error "BPC_MODE must be func or shift, not $mode"
}

# core clock, scan shift clock in shift mode
set core_period [expr {$mode eq "shift" ? 10000 : 1250}]
create_clock -name clk -period $core_period [get_ports clk]

# ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# uncertainty
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The register files and the code-table SRAM have a typical view only, so they take 10% both ways.
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Hold scan_en low in func, which also keeps every SRAM enable and clock gate in its functional state.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
# Timing views are written with BPC_PORT_DRIVERS=0, because a driving cell would be counted into every arc.
if {![info exists ::env(BPC_PORT_DRIVERS)] || $::env(BPC_PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port delays count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# core ports
# Every core port runs between a register in the slice and one in the engine. The inputs split the cycle evenly.
# The outputs leave the top 850 ps in func, because in the top in_ready and out_valid feed logic ahead of their
# registers, and the collect receiver gathers each engine's beats beside the output SRAM, up to 290 um away.
set core_delay [expr {$core_period / 2}]
set core_output_delay [expr {$mode eq "shift" ? $core_delay : 850}]
set core_inputs [get_ports {rst_n in_valid in_data[*] in_first in_last out_ready}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_last}]
set_input_delay {*}$core_clock -max $core_delay $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $core_output_delay $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ring ports
# Ring hops run engine to engine, so each side keeps 4,000 ps and 2,000 ps are left for the channel and ring skew.
set ring_delay 6000
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max $ring_delay $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_delay $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan chains 0 to 2 on clk
set scan_delay [expr {$mode eq "shift" ? 6000 : $core_delay}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_clock -max $scan_delay $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_delay $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# scan chain 3 on ring_clk
set_input_delay {*}$ring_clock -max $ring_delay [get_ports {scan_in[3]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_clock -max $ring_delay [get_ports {scan_out[3]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[3]}]

# scan enable, shift mode
if {$mode eq "shift"} {
  set_input_delay {*}$core_clock -max $scan_delay [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
  set_input_delay {*}$ring_clock -max $ring_delay -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]
}

# clock domain crossings
# Every path between clk and ring_clk ends in a two-flop synchronizer or in handshake data that is held still
# until the synchronized request arrives, so it is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
