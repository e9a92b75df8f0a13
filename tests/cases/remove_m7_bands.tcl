# Bad database for flow/floorplan_image.tcl: the top level's M7 bands removed
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] == "M7"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_db $::env(BAD_DB)
