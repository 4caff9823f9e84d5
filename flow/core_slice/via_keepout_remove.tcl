# the v1 blockages around the grid vias served the router only
set block [ord::get_db_block]
set count 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "V1"} {
    odb::dbObstruction_destroy $obstruction
    incr count
  }
}
puts "via keep-out: $count V1 blockages removed"
