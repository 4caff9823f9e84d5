source [file join [file dirname [info script]] plan.tcl]
set plan [hub_plan]
set dbu [dict get $plan dbu]
set die_width [dict get $plan die_width]
set keepout_x [expr {$die_width - [dict get $plan keepout]}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

proc edge_region {edge from to} {
  format "%s:%.3f-%.3f" $edge [hub_um $from] [hub_um $to]
}

# span of the partition's core port along its edge; neither orientation moves it in x
set low ""
set high ""
foreach mterm [[dict get $plan master] getMTerms] {
  if {![string match core_* [$mterm getName]]} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {$low eq "" || [$box xMin] < $low} {
        set low [$box xMin]
      }
      if {$high eq "" || [$box xMax] > $high} {
        set high [$box xMax]
      }
    }
  }
}

# each core's ports on the edge that its partition faces, beside the
# partition's own core pins; the southeast one stays west of the keep-out
set reach [expr {6 * $dbu}]
set index 0
dict for {name slot} [dict get $plan slots] {
  lassign $slot x y orientation side
  set from [expr {$x + $low - $reach}]
  set to [expr {$x + $high + $reach}]
  if {$side eq "south" && $to > $keepout_x - $dbu} {
    set to [expr {$keepout_x - $dbu}]
    set from [expr {$to - ($high - $low) - 2 * $reach}]
  }
  set edge [expr {$side eq "south" ? "bottom" : "top"}]
  set_io_pin_constraint -pin_names [port_names core${index}_*] -region [edge_region $edge $from $to]
  incr index
}

# east and west links along the central channel
set centre_x [dict get $plan centre_x]
set centre_y [dict get $plan centre_y]
set half_x [expr {[dict get $plan channel_x] / 2}]
set half_y [expr {[dict get $plan channel_y] / 2}]
set_io_pin_constraint -pin_names [port_names west_*] \
  -region [edge_region left [expr {$centre_y - $half_y}] [expr {$centre_y + $half_y}]]
set_io_pin_constraint -pin_names [port_names east_*] \
  -region [edge_region right [expr {$centre_y - $half_y}] [expr {$centre_y + $half_y}]]

# the partitions' chains leave on the west or east edge of the central
# channel, whichever is nearer, because their scan pins face that channel;
# the wire then runs in the channel, where it can be buffered, and not over a
# partition on m6 and m7
set west {}
set east {}
set index 0
dict for {name slot} [dict get $plan slots] {
  set x [lindex $slot 0]
  for {set chain 0} {$chain < 4} {incr chain} {
    set ports [list "scan_in\[[expr {4 * $index + $chain}]\]" "scan_out\[[expr {4 * $index + $chain}]\]"]
    if {$x + [dict get $plan width] / 2 < $centre_x} {
      lappend west {*}$ports
    } else {
      lappend east {*}$ports
    }
  }
  incr index
}
set_io_pin_constraint -pin_names $west \
  -region [edge_region left [expr {$centre_y - $half_y}] [expr {$centre_y + $half_y}]]
set_io_pin_constraint -pin_names $east \
  -region [edge_region right [expr {$centre_y - $half_y}] [expr {$centre_y + $half_y}]]

# north and south links on the middle vertical channel
set_io_pin_constraint -pin_names [port_names north_*] \
  -region [edge_region top [expr {$centre_x - $half_x}] [expr {$centre_x + $half_x}]]
set_io_pin_constraint -pin_names [port_names south_*] \
  -region [edge_region bottom [expr {$centre_x - $half_x}] [expr {$centre_x + $half_x}]]

# ahb-lite, its clock and the fabric chain on the west edge, north of the link
set ahb_from [expr {$centre_y + $half_y + 2 * $dbu}]
set_io_pin_constraint -pin_names [concat [port_names {ahb_* fabric_clk}] {scan_in[36]} {scan_out[36]}] \
  -region [edge_region left $ahb_from [expr {$ahb_from + 24 * $dbu}]]

# clock, reset, cluster id and scan enable enter beside the south link and
# run up the middle channel to the router and the partitions' clock pins
set_io_pin_constraint -pin_names [port_names {spike_clk spike_rst_n cluster_id* scan_en}] \
  -region [edge_region bottom [expr {$centre_x - $half_x - 12 * $dbu}] [expr {$centre_x - $half_x - 2 * $dbu}]]

# the top's own chains end at the north edge of the strips that the stitch
# cuts from west to east, clear of the core ports and the north link
for {set chain 0} {$chain < 4} {incr chain} {
  set from [expr {$chain * $die_width / 4 + 8 * $dbu}]
  set names [list "scan_in\[[expr {32 + $chain}]\]" "scan_out\[[expr {32 + $chain}]\]"]
  set_io_pin_constraint -pin_names $names -region [edge_region top $from [expr {$from + 20 * $dbu}]]
}
