source [file join [file dirname [info script]] plan.tcl]
set plan [hub_plan]
set block [ord::get_db_block]
set dbu [dict get $plan dbu]

# the allocator and the output ports; the inputs, the crossbar and the trees
# follow them; a group that holds the inputs as well leaves the repair no room
set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_output_[a-z]+/|^u_alloc/} [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# left to itself the placer may take the router into a side channel, far from
# the north and south link pins; a cross on the centre channels, its arms long
# enough to hold the group at the set density, keeps it where they cross
set centre_x [dict get $plan centre_x]
set centre_y [dict get $plan centre_y]
set half_x [expr {[dict get $plan channel_x] / 2}]
set half_y [expr {[dict get $plan channel_y] / 2}]
set width [expr {[dict get $plan channel_x] + [dict get $plan channel_y]}]
set arm [expr {round($area / ($::env(HUB_ROUTER_DENSITY) * 2 * $width))}]
set die [$block getDieArea]
set south [expr {max([$die yMin], $centre_y - $arm)}]
set north [expr {min([$die yMax], $centre_y + $arm)}]
set west [expr {max([$die xMin], $centre_x - $arm)}]
set east [expr {min([$die xMax], $centre_x + $arm)}]

set region [odb::dbRegion_create $block router]
odb::dbBox_create $region [expr {$centre_x - $half_x}] $south [expr {$centre_x + $half_x}] $north
odb::dbBox_create $region $west [expr {$centre_y - $half_y}] $east [expr {$centre_y + $half_y}]
set group [odb::dbGroup_create $region router]
foreach inst $members {
  $group addInst $inst
}
puts [format "router region: %d cells, %.0f um2, arms %.1f um from (%.3f, %.3f)" [llength $members] \
  [expr {$area / $dbu / $dbu}] [hub_um $arm] [hub_um $centre_x] [hub_um $centre_y]]
