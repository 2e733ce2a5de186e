# Placed engine checks

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/bpc_engine/setup.tcl

set stage $::env(CHECK_STAGE)
set failures 0

# load the placed stage with its constraints
load_stage $stage
estimate_parasitics -placement

# list unconstrained endpoints
# The make target fails on this list and on any constraint that matched nothing, both of which go to the log.
puts "check: constraints"
check_setup -verbose -unconstrained_endpoints

# check that each macro lies inside the die, on the grid and apart from the others
puts "check: macros"
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    puts "check: macro $name is not placed"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "check: macro $name lies outside the die"
    incr failures
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "check: macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check: macro $name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros"

# check every supply pin for a net
puts "check: supplies"
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
      incr open_supplies
    }
  }
}
incr failures $open_supplies
puts "check: $open_supplies supply pins without a net"

# write the netlist for the equivalence check
write_verilog $build_dir/$stage.v
puts "wrote $build_dir/$stage.v"

if {$failures} {
  puts "check: FAIL, $failures problems"
  exit 1
}
puts "check: PASS"
