# spare groups of the top stand where the placer puts its own logic: in the
# router's cross, along the middle channel, where the up tree's arbiters, the
# configuration registers and the down tree spread, and in the side channels
# at the central channel. The central channel beside the partitions is full
# with the row queues, the pin buffers and the links, so none goes there.
source $::env(SPARE_CELLS_TCL)
source [file join [file dirname [info script]] plan.tcl]
set plan [hub_plan]
set block [ord::get_db_block]
set dbu [dict get $plan dbu]
set die [$block getDieArea]
set clock [[$block findBTerm spike_clk] getNet]

# the partitions, their columns and the central channel between the rows
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 8} {
  error "spare cells: expected eight partitions, found [llength $partitions]"
}
set centre_x [dict get $plan centre_x]
set centre_y [dict get $plan centre_y]
set south_top [$die yMin]
set north_bottom [$die yMax]
set columns {}
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box yMax] <= $centre_y} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  dict set columns [$box xMin] [$box xMax]
}
set middle [expr {($south_top + $north_bottom) / 2}]

# the vertical channels between the columns, west to east
set channels {}
set previous ""
foreach west [lsort -integer [dict keys $columns]] {
  if {$previous ne ""} {
    lappend channels [list $previous $west]
  }
  set previous [dict get $columns $west]
}

# taken from the groups: two microns along the partitions' pin edges for the
# pin buffers (their side edges hold no pins), the row queues' regions, and
# the lane of the router's links along the middle of the central channel
set clearance [expr {2 * $dbu}]
set taken {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [expr {[$box yMin] - $clearance}] [$box xMax] [expr {[$box yMax] + $clearance}]]
  if {[$box yMax] <= $centre_y} {
    lappend taken [list [$box xMin] [$box yMax] [$box xMax] $middle]
  } else {
    lappend taken [list [$box xMin] $middle [$box xMax] [$box yMin]]
  }
}
lappend taken [list [$die xMin] [expr {$middle - $clearance}] [$die xMax] [expr {$middle + $clearance}]]

# the rows at one height are cut into pieces by the partitions; the group
# procs take one row a height, so the pieces are joined and the gaps between
# them taken
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] $row]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_rows {}
dict for {y list} $pieces {
  set list [lsort -integer -index 0 $list]
  lassign [lindex $list 0] x0 end row
  set height [[$row getSite] getHeight]
  set used {}
  foreach piece [lrange $list 1 end] {
    lappend used [list $end [lindex $piece 0]]
    set end [lindex $piece 1]
  }
  foreach shape $taken {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sy1 <= $y || $sy0 >= $y + $height || $sx1 <= $x0 || $sx0 >= $end} continue
    lappend used [list $sx0 $sx1]
  }
  dict set ::spare_rows $y [list $x0 $end $row $used]
}

# the router's cross, its arms as long as the router's region makes them
set area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_output_[a-z]+/|^u_alloc/} [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set width [expr {[dict get $plan channel_x] + [dict get $plan channel_y]}]
set arm [expr {round($area / ($::env(HUB_ROUTER_DENSITY) * 2 * $width))}]

# the cross's groups are low threshold, since the router holds the top's
# worst paths
set central ""
foreach channel $channels {
  lassign $channel west east
  if {$west < $centre_x && $east > $centre_x} {
    set central $channel
  }
}
if {$central eq ""} {
  error "spare cells: no vertical channel through the router's crossing"
}
set groups {}
lappend groups [list cross_south $central [expr {$centre_y - $arm / 2}] L]
lappend groups [list cross_north $central [expr {$centre_y + $arm / 2}] L]

# the middle channel beyond the cross's arms to the die edges, no two groups
# further apart than the pitch
set pitch [expr {$::env(HUB_SPARE_PITCH) * $dbu}]
foreach {side from to} [list south [expr {$centre_y - $arm}] [$die yMin] north [expr {$centre_y + $arm}] [$die yMax]] {
  set count [expr {int(ceil(abs($to - $from) / double($pitch)))}]
  set step [expr {double($to - $from) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lappend groups [list middle_${side}_[expr {$index + 1}] $central [expr {$from + ($index + 0.5) * $step}] R]
  }
}

# the side channels where they cross the central channel
set index 0
foreach channel $channels {
  incr index
  if {$channel ne $central} {
    lappend groups [list channel_$index $channel $middle R]
  }
}

# each group within its channel's span: the joined rows run the die's width,
# and the nearest room in a row may lie in another channel
foreach group $groups {
  lassign $group name channel y vt
  lassign $channel west east
  set rows $::spare_rows
  dict for {row_y item} $rows {
    lassign $item x0 x1 row used
    lappend used [list $x0 $west] [list $east $x1]
    dict set ::spare_rows $row_y [list $x0 $x1 $row $used]
  }
  set cells [spare_group $name [hub_um [expr {($west + $east) / 2}]] [hub_um $y] $vt $clock]
  set first [[lindex $cells 0] getBBox]
  set last [[lindex $cells end] getBBox]
  lassign [dict get $rows [$first yMin]] x0 x1 row used
  lappend used [list [$first xMin] [$last xMax]]
  dict set rows [$first yMin] [list $x0 $x1 $row $used]
  set ::spare_rows $rows
  puts [format "spare cells: %s at %.3f to %.3f, %.3f um, %d cells" $name [hub_um [$first xMin]] [hub_um [$last xMax]] \
    [hub_um [$first yMin]] [llength $cells]]
}
puts "spare cells: [llength $groups] groups"
