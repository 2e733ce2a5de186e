# Metal-mode list that adds a cell through the database, past the change-list commands and their guards, and
# legalizes it beside the spare inverter of group 9 with every other cell locked. The stage must stop on the
# changed cell count after the route, before anything is saved.
eco_resize _15998_ spare_g09_inv2
set eco_test_spare [[ord::get_db_block] findInst spare_g09_inv1]
set eco_test_cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster INVx1_ASAP7_75t_R] \
  eco_test_extra_cell]
$eco_test_cell setLocation {*}[$eco_test_spare getLocation]
$eco_test_cell setPlacementStatus PLACED
lappend ::eco_new_cells $eco_test_cell
eco_place
