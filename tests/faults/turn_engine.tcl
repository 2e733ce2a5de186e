# Deliberate test bug: south engine turned to R0

# Turn the south-east engine from R180 to R0 on its own footprint, so that its pins face the south edge
set odb_file $::env(BUILD_DIR)/$::env(CHECK_STAGE).odb
read_db $odb_file
set inst [[ord::get_db_block] findInst u_engine2]
set box [$inst getBBox]
set left [$box xMin]
set bottom [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $left $bottom
$inst setPlacementStatus FIRM
set box [$inst getBBox]
puts "turn_engine: u_engine2 is now [$inst getOrient] at [$box xMin] [$box yMin] [$box xMax] [$box yMax] in $odb_file"
write_db $odb_file
