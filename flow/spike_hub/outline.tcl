source [file join [file dirname [info script]] plan.tcl]
set plan [hub_plan]

# the rows cover the die but two sites at the east and west edges, which keep
# the rails off the boundary, where they would become supply pins; they are cut
# round the partitions and the keep-out before the taps go in
set width [hub_um [dict get $plan die_width]]
set height [hub_um [dict get $plan die_height]]
set inset [hub_um [expr {2 * [dict get $plan site]}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f 0 %.3f %.3f" $inset [expr {$width - $inset}] $height]

puts [format "outline: partition %.3f x %.3f um, die %.3f x %.3f um" \
  [hub_um [dict get $plan width]] [hub_um [dict get $plan height]] \
  [hub_um [dict get $plan die_width]] [hub_um [dict get $plan die_height]]]
puts [format "outline: channels %.3f um between columns and %.3f um between rows" \
  [hub_um [dict get $plan channel_x]] [hub_um [dict get $plan channel_y]]]
puts [format "outline: margins %.3f um west, %.3f um east and %.3f um north" \
  [hub_um [dict get $plan west_margin]] [hub_um [dict get $plan east_margin]] [hub_um [dict get $plan margin_y]]]
puts [format "outline: south strip and keep-out up to %.3f um, a tenth of the height is %.3f um" \
  [hub_um [dict get $plan strip]] [expr {[hub_um [dict get $plan die_height]] * $::env(HUB_KEEPOUT_SHARE)}]]
