# Deliberate test bug: spare groups moved into one corner

source flow/common/stage.tcl

# Move every spare cell of the placed engine to the south-west corner of the core, far from the named units
set odb_file $::env(BUILD_DIR)/$::env(CHECK_STAGE).odb
read_db $odb_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setLocation [$core xMin] [$core yMin]
    incr moved
  }
}
puts "move_spares: $moved spare cells moved to the south-west corner"
write_db $odb_file
