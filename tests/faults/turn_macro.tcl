# Deliberate test bug: turned history bank

source flow/common/stage.tcl

# Turn the first history bank from MY to R0, so that its pins face the west edge
set odb_file $::env(BUILD_DIR)/$::env(CHECK_STAGE).odb
read_db $odb_file
set name [lindex [find_macros fakeregfile_64x64] 0]
set inst [[ord::get_db_block] findInst $name]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
puts "turn_macro: $name is now [$inst getOrient]"
write_db $odb_file
