# Deliberate test bug: channel between the engine columns widened to 14 um

# Move both east engines 2 um east, which widens the plain channel to about 14 um
set odb_file $::env(BUILD_DIR)/$::env(CHECK_STAGE).odb
read_db $odb_file
set block [ord::get_db_block]
set step [expr {round(2.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach name {u_engine1 u_engine2} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $step}] $y
  $inst setPlacementStatus FIRM
  puts "widen_channel: $name moved to [$inst getLocation]"
}
write_db $odb_file
