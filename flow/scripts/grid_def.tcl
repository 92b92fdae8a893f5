# Floorplan database and DEF of the grid alone

read_db $::env(GRID_DATABASE)
set block [ord::get_db_block]

# Drop the cells that placement has not yet placed, so that the database and
# the GDS hold the same cells (taps and end caps)
set removed 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 980 "Grid database: $removed unplaced cells removed, [llength [$block getInsts]] kept."

write_db $::env(RESULTS_DIR)/2_9_grid.odb
write_def $::env(RESULTS_DIR)/6_final.def
