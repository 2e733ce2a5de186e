# Pin assignment of a routed level

set database $::env(PIN_DATABASE)
set output $::env(PIN_OUTPUT)
read_db $database
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge_order {south east north west}

# Name the die edge that a pin shape touches
proc pin_edge {box die} {
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  return ""
}

# Collect every shape of every signal port
# Supply ports are left out, because they are straps over the whole outline, given in the abstract.
set rows {}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set edge [pin_edge $box $die]
      if {$edge eq ""} {
        lappend misplaced $name
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
      set along [expr {$edge in {south north} ? $x : $y}]
      lappend rows [list [lsearch -exact $edge_order $edge] $along $name $direction \
        [[$box getTechLayer] getName] $edge $x $y]
    }
  }
  if {$shapes == 0} {
    lappend misplaced $name
  }
}

# Stop on a port without a shape on the die edge, because the table would not place it
if {[llength $misplaced]} {
  puts "pin assignment: FAIL, [llength $misplaced] ports have no shape on the die edge, for example [lindex $misplaced 0]"
  exit 1
}
if {![llength $rows]} {
  puts "pin assignment: FAIL, $database has no signal port"
  exit 1
}

# Write the table edge by edge, each edge in the order of its coordinate
set rows [lsort -index 2 -dictionary $rows]
set rows [lsort -index 1 -real $rows]
set rows [lsort -index 0 -integer $rows]
set file [open $output w]
puts $file "# generated-by: scripts/pin_assignment.tcl from $database"
puts $file "port,direction,layer,edge,x_um,y_um"
foreach row $rows {
  lassign $row - - name direction layer edge x y
  puts $file [format {%s,%s,%s,%s,%.3f,%.3f} $name $direction $layer $edge $x $y]
}
close $file
puts "pin assignment: [llength $rows] pins of [$block getName] in $output"
