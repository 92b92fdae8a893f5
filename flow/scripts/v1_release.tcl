# Remove the V1 keep-outs once routed
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "V1"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
utl::info FLW 939 "V1 keep-outs: $removed removed after routing."
