source [file join [file dirname [info script]] plan.tcl]
set plan [hub_plan]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# m1 rails along the rows, which exist only in the channels, margins and the
# south strip, and m9 straps over the whole die
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins

# pairs of m9 straps: two in every vertical channel, one over every
# partition, and one in each side margin, so every channel rail meets a via
# stack. A stack closes the vertical layers under its strap and takes
# horizontal tracks at every rail, so the straps are narrow, few pairs cross
# the central channel, and the partitions' pairs stand east of their tree and
# configuration pins, halfway to the partition's east edge.
set width 0.288
set spacing 1.0
set column [hub_um [dict get $plan column]]
set die_width [hub_um [dict get $plan die_width]]
set west_margin [hub_um [dict get $plan west_margin]]
set partition_width [hub_um [dict get $plan width]]

# an offset places the first strap's centre line, counted from the core's edge
set block [ord::get_db_block]
set core_edge [hub_um [[$block getCoreArea] xMin]]
proc pair_offset {centre width spacing core_edge} {
  expr {$centre - $spacing / 2 - $width / 2 - $core_edge}
}

# a vertical channel's rails are fed only by its own pairs, so it takes two,
# a quarter of its width from each edge, which halves the longest rail run
set channel_width [hub_um [dict get $plan channel_x]]
set first_channel [expr {$west_margin + $partition_width + $channel_width / 2}]
for {set pair 0} {$pair < $::env(HUB_CHANNEL_PAIRS)} {incr pair} {
  set centre [expr {$first_channel - $channel_width / 2 + ($pair + 0.5) * $channel_width / $::env(HUB_CHANNEL_PAIRS)}]
  add_pdn_stripe -grid core_grid -layer M9 -width $width -spacing $spacing -pitch $column \
    -offset [pair_offset $centre $width $spacing $core_edge] -number_of_straps 3
}

set pins_end 0
foreach mterm [[dict get $plan master] getMTerms] {
  if {[regexp {^(down_|scan_|core_)} [$mterm getName]] || [$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pins_end [expr {max($pins_end, [hub_um [$box xMax]])}]
    }
  }
}
set over_partition [expr {$west_margin + ($pins_end + $partition_width) / 2}]
add_pdn_stripe -grid core_grid -layer M9 -width $width -spacing $spacing -pitch $column \
  -offset [pair_offset $over_partition $width $spacing $core_edge] -number_of_straps 4

# feed pairs between the channel pair to the west of each partition and the
# partition's own pair; the central channel's rails run the whole width and
# are fed only where a pair crosses, and without these up to 65 um of rail
# lay between two stacks
set west_feed [expr {$first_channel - $column}]
for {set feed 1} {$feed <= $::env(HUB_FEED_PAIRS)} {incr feed} {
  set centre [expr {$west_feed + $feed * ($over_partition - $west_feed) / ($::env(HUB_FEED_PAIRS) + 1)}]
  add_pdn_stripe -grid core_grid -layer M9 -width $width -spacing $spacing -pitch $column \
    -offset [pair_offset $centre $width $spacing $core_edge] -number_of_straps 4
}

set west_centre [expr {$west_margin / 2}]
set east_centre [expr {$die_width - [hub_um [dict get $plan east_margin]] / 2}]
foreach centre [list $west_centre $east_centre] {
  add_pdn_stripe -grid core_grid -layer M9 -width $width -spacing $spacing -pitch $die_width \
    -offset [pair_offset $centre $width $spacing $core_edge] -number_of_straps 1
}

# vias above m6 at the pitches the rule deck wants; the default arrays break its spacing rules
add_pdn_connect -grid core_grid -layers {M1 M9} -cut_pitch 0.114

# m8 straps only over the partitions, one on each row of the partition's
# supply windows; over a channel they would stand in the way of the stacks
# from m9 to the rails. The windows' rows are symmetric about the partition's
# middle, so that one offset from the lower edge serves both rows.
set windows {}
foreach mpin [[[dict get $plan master] findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    lappend windows [expr {round(([$box yMin] + [$box yMax]) / 2.0)}]
  }
}
set windows [lsort -integer -unique $windows]
if {[llength $windows] < 2} {
  error "partition grid: the partition's ground pins give [llength $windows] window rows"
}
set window_step [expr {[lindex $windows 1] - [lindex $windows 0]}]
foreach low [lrange $windows 0 end-1] high [lrange $windows 1 end] {
  if {$high - $low != $window_step} {
    error "partition grid: the partition's ground windows are not evenly spaced ([hub_um $low] and [hub_um $high] um)"
  }
}
set window_pitch [hub_um $window_step]
set strap $::env(HUB_PARTITION_STRAP)
define_pdn_grid -name partition_grid -macro -cells core_slice -voltage_domains CORE
add_pdn_stripe -grid partition_grid -layer M8 -width $strap -spacing [expr {$window_pitch / 2 - $strap}] \
  -pitch $window_pitch -offset [expr {[hub_um [lindex $windows 0]] - $strap / 2}] -starts_with GROUND
add_pdn_connect -grid partition_grid -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid partition_grid -layers {M8 M9} -cut_pitch 0.114
