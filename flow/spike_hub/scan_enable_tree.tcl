source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] channel_sites.tcl]
set block [ord::get_db_block]
set leaf_master [site_master $::env(HUB_SCAN_EN_LEAF)]
set trunk_master [site_master $::env(HUB_SCAN_EN_TRUNK)]
set root_master [site_master $::env(HUB_SCAN_EN_ROOT)]
set delay_master [site_master $::env(HUB_SCAN_EN_DELAY)]
set leaf_sinks $::env(HUB_SCAN_EN_LEAF_SINKS)
set fanout $::env(HUB_SCAN_EN_FANOUT)
sites_init

# the partitions' held pin buffers are among the loads
proc move_sink {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  move_load $iterm $net
  $inst setDoNotTouch $held
}

# what the placement's repair put on the port's net goes first
proc flatten_tree {net} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![removable_buffer [$iterm getInst]]} continue
      set inst [$iterm getInst]
      lassign [buffer_pins $inst] input output
      set inner [$output getNet]
      if {$inner eq "NULL" || [llength [$inner getBTerms]]} continue
      foreach load [$inner getITerms] {
        if {$load ne $output} {
          move_sink $load $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $inner
      incr removed
      set found 1
      break
    }
  }
  return $removed
}
set port [$block findBTerm scan_en]
set source [$port getNet]
set removed [flatten_tree $source]
set sinks {}
foreach iterm [$source getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [[$iterm getInst] getBBox]
  lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
if {[llength $sinks] < 2} {
  error "scan_en tree: [llength $sinks] loads on the port's net"
}

# groups of at most limit points, split at the share of the count along the
# longer side, so that each group is a compact region
proc split_points {points limit} {
  set count [llength $points]
  if {$count <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set parts [expr {($count + $limit - 1) / $limit}]
  set cut [expr {$count * ($parts / 2) / $parts}]
  concat [split_points [lrange $sorted 0 $cut-1] $limit] [split_points [lrange $sorted $cut end] $limit]
}

proc centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# a free place near the point, searched in a growing window
proc place_near {inst x y} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach reach {10 30 90 300} {
    set reach [expr {$reach * $dbu}]
    set rows [sites_rows [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    if {[catch {sites_nearest $rows $master $x $y} found]} continue
    lassign $found cost name place
    set row [dict get $::site_rows $name]
    $inst setOrient [dict get $row orient]
    $inst setLocation $place [dict get $row y0]
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    dict set ::site_rows $name taken [lsort -integer -index 0 [concat [dict get $row taken] [list [list [$box xMin] [$box xMax]]]]]
    return $cost
  }
  error [format "scan_en tree: no room for %s near %.3f %.3f um" [$inst getName] [hub_um $x] [hub_um $y]]
}

# leaves over the loads, then levels of trunk buffers over the leaves until
# one root remains; each buffer stands at the middle of what it drives
set level_points $sinks
set level 0
set buffers {}
set farthest 0
set levels {}
while {1} {
  set limit [expr {$level ? $fanout : $leaf_sinks}]
  set groups [split_points $level_points $limit]
  set root [expr {[llength $groups] == 1 && $level}]
  set master [expr {$root ? $root_master : $level ? $trunk_master : $leaf_master}]
  set next {}
  set index 0
  foreach group $groups {
    set name [expr {$root ? "scan_en_tree_root" : "scan_en_tree_${level}_$index"}]
    lassign [buffer_create $name $master] inst input output net
    lassign [centre $group] x y
    set farthest [expr {max($farthest, [place_near $inst $x $y])}]
    foreach point $group {
      move_sink [lindex $point 2] $net
    }
    lappend buffers $inst
    lappend next [list $x $y $input]
    incr index
  }
  lappend levels [llength $groups]
  set level_points $next
  incr level
  if {$root} break
}

# the port's buffer stands at the pin and drives the root
lassign [buffer_create scan_en_tree_port $root_master] port_buffer port_input port_output port_net
lassign [$port getFirstPinLocation] found port_x port_y
place_near $port_buffer $port_x $port_y
$port_input connect $source
move_load [lindex $level_points 0 2] $port_net
lappend buffers $port_buffer

foreach inst $buffers {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts [format "scan_en tree: %d loads, %d buffers removed, levels of %s buffers from the leaves up, every buffer within %.1f um of its place" \
  [llength $sinks] $removed [join $levels ", "] [hub_um $farthest]]

# the port's minimum delay counts from the registers' mean clock arrival, and
# the latest scan flops stand about 50 ps after it at FF; delay cells behind
# the port's buffer give the whole tree the hold that it lacks, since the
# repair leaves its nets alone
estimate_parasitics -placement
set delays 0
set feed $port_net
set root_input [lindex $level_points 0 2]
while {[set slack [get_property [get_ports scan_en] slack_min]] < $::env(HOLD_SLACK_MARGIN)} {
  if {$delays == $::env(HUB_SCAN_EN_DELAYS)} {
    error [format "scan_en tree: hold slack %.1f ps with %d delay cells" $slack $delays]
  }
  lassign [buffer_create scan_en_tree_delay_$delays $delay_master] delay delay_input delay_output delay_net
  place_near $delay $port_x $port_y
  $delay_input connect $feed
  move_load $root_input $delay_net
  foreach object [list $delay $delay_net] {
    $object setDoNotTouch 1
  }
  set feed $delay_net
  incr delays
  estimate_parasitics -placement
}
puts [format "scan_en tree: %d delay cells behind the port's buffer, hold slack %.1f ps" $delays $slack]
