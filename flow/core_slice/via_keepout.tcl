# keep the router's v1 cuts 30 nm off the grid's m1 to m2 via arrays: the rule
# deck asks that much corner to corner where a cut has no m2 end cap, as the
# arrays' cuts have none, and the technology lef does not state it
set block [ord::get_db_block]
set v1 [[[ord::get_db] getTech] findLayer V1]
set margin [expr {round(0.030 * [$block getDbUnitsPerMicron])}]

set count 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      if {[[[$box getBlockVia] getBottomLayer] getName] ne "M1"} continue
      odb::dbObstruction_create $block $v1 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
      incr count
    }
  }
}
puts "via keep-out: $count grid via arrays on V1, $margin nm around each"
