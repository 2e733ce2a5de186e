# Static drop estimate of a placed slice

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/bpc_slice/setup.tcl

set stage $::env(IR_STAGE)
load_stage $stage TT
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
set volts 0.7

# Give M8 and M9 the sheet resistance of M7, because the technology LEF gives them none and the solver stops on it
set m7 [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $m7
}
puts [format "ir estimate: M7 to M9 at %.3f ohm a square" $m7]

# Read the power of every instance: the top's cells from a sign-off power report by name, the engines and the
# SRAMs at fixed figures, and cells that the report lacks (repair buffers of another layout) at its mean
set powers [dict create]
set stream [open $::env(IR_POWER_REPORT)]
gets $stream
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  dict set powers [lindex $fields 0] [lindex $fields 5]
}
close $stream
set cell_total 0.0
set cell_count 0
dict for {name watts} $powers {
  set cell_total [expr {$cell_total + $watts}]
  incr cell_count
}
set mean [expr {$cell_total / $cell_count}]
set engine_watts [expr {$::env(IR_ENGINE_MW) / 1000.0}]
set sram_watts [expr {$::env(IR_SRAM_MW) / 1000.0}]
set total 0.0
set missing 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "bpc_engine"} {
    set watts $engine_watts
  } elseif {$master eq "fakeram7_256x256"} {
    set watts $sram_watts
  } elseif {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
  } elseif {[string match TAPCELL* $master] || [string match FILLER* $master]} {
    continue
  } else {
    set watts $mean
    incr missing
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
}
puts [format "ir estimate: %.1f mW in all, %d cells at the report's mean" [expr {1000 * $total}] $missing]

# Feed each rail from its bumps on a 50 um pitch, each a 16 um pad on the top straps
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $unit}]
set height [expr {double([$die yMax]) / $unit}]
foreach {net first} {VDD 25.0 VSS 50.0} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
}
foreach {net first} {VDD 25.0 VSS 50.0} {
  set file $::env(IR_DIR)/$net.vsrc
  set stream [open $file w]
  set bumps 0
  for {set x $first} {$x + 8 <= $width} {set x [expr {$x + 50}]} {
    for {set y $first} {$y + 8 <= $height} {set y [expr {$y + 50}]} {
      puts $stream "$x, $y, 16, [expr {$net eq "VDD" ? $volts : 0.0}]"
      incr bumps
    }
  }
  close $stream
  puts "ir estimate: $net fed from $bumps bumps"
  analyze_power_grid -net $net -vsrc $file -voltage_file $::env(IR_DIR)/$net.voltage.csv

  # Read the worst drop back from the voltages of the instance pins
  set stream [open $::env(IR_DIR)/$net.voltage.csv]
  gets $stream
  set worst 0.0
  while {[gets $stream line] >= 0} {
    set value [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $volts - $value : $value}]
    set worst [expr {max($worst, $drop)}]
  }
  close $stream
  puts [format "ir estimate: %s drop %.2f%% (%.2f mV)" $net [expr {100 * $worst / $volts}] [expr {1000 * $worst}]]
}
