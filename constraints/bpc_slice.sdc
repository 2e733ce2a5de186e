# Slice constraints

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

# The SRAMs have a typical view only, so they take 10% both ways.
# The engine's macros are loaded only when the slice is timed flat.
foreach macro {fakeram7_256x256 fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}

# Hold scan_en low in func, which also keeps every SRAM enable and clock gate in its functional state.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
if {![info exists ::env(BPC_PORT_DRIVERS)] || $::env(BPC_PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port delays count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# input stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core_clock -max 560 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 620 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# output stream
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 620 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs
set_input_delay {*}$core_clock -max 620 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# ring ports
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# resets
# Both resets come raw from outside and reach only their two-flop synchronizers, so they are bounded to one
# period of their own clock and have no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]

# scan chains
# Chains 3, 7, 11, 15 and 19 shift on ring_clk and the others on clk. In func the scan ports are static, so they
# take only 100 ps outside and most of the cycle is left for the route to the engines.
set scan_delay [expr {$mode eq "shift" ? 4000 : 100}]
set ring_chains {3 7 11 15 19}
set core_scan_inputs {}
set core_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_inputs "scan_in\[$chain\]"
    lappend ring_scan_outputs "scan_out\[$chain\]"
  } else {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core_clock -max $scan_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max $scan_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_clock -max 4000 [get_ports $ring_scan_inputs]
set_input_delay {*}$ring_clock -min 0 [get_ports $ring_scan_inputs]
set_output_delay {*}$ring_clock -max 4000 [get_ports $ring_scan_outputs]
set_output_delay {*}$ring_clock -min 0 [get_ports $ring_scan_outputs]

# scan enable, shift mode
if {$mode eq "shift"} {
  set_input_delay {*}$core_clock -max 4000 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
  set_input_delay {*}$ring_clock -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]
}

# clock domain crossings
# Every path between clk and ring_clk ends in a two-flop synchronizer or in handshake data that is held still
# until the synchronized request arrives, so it is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
