source [file join [file dirname [info script]] plan.tcl]
set plan [hub_plan]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# monitor keep-out: a square at the southeast corner, as tall as the south strip
set side [dict get $plan keepout]
set x0 [expr {[dict get $plan die_width] - $side}]
set y0 0
set x1 [dict get $plan die_width]
set y1 $side

# no cells, and no signal wiring on m1 to m7; the m8 and m9 straps pass over
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] > 7} continue
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
}

# rows end at the keep-out, so that no rail, tap or end cap lies inside it;
# the row just above it goes too, as the stacks to its lower rail would enter
# the blockage and leave that rail unconnected
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y1 + $row_height || [$box yMax] <= $y0 || [$box xMax] <= $x0} continue
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($x0 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites $spacing
  }
  incr cut
}
puts [format "keep-out: %.3f um square at %.3f %.3f, %d rows cut" [hub_um $side] [hub_um $x0] [hub_um $y0] $cut]
