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

# a pair of m9 straps centred on every vertical channel and over the middle
# of every partition, and one pair in each side margin, so every channel rail
# meets a via stack. A stack closes the vertical layers across its pair and
# takes a horizontal track at every rail, so no more pairs cross the central
# channel than the partitions need.
set width 0.544
set spacing 1.456
set pair [expr {2 * $width + $spacing}]
set pitch [expr {[hub_um [dict get $plan column]] / 2}]
set die_width [hub_um [dict get $plan die_width]]
set first_channel [hub_um [expr {[dict get $plan west_margin] + [dict get $plan width] + [dict get $plan channel_x] / 2}]]
set offset [expr {fmod($first_channel - $pair / 2, $pitch)}]
set count [expr {int(floor(($die_width - $offset - $pair) / $pitch)) + 1}]
add_pdn_stripe -grid core_grid -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -number_of_straps $count
set west_centre [expr {[hub_um [dict get $plan west_margin]] / 2}]
set east_centre [expr {$die_width - [hub_um [dict get $plan east_margin]] / 2}]
foreach centre [list $west_centre $east_centre] {
  add_pdn_stripe -grid core_grid -layer M9 -width $width -spacing $spacing -pitch $die_width \
    -offset [expr {$centre - $pair / 2}] -number_of_straps 1
}

# vias above m6 at the pitches the rule deck wants; the default arrays break its spacing rules
add_pdn_connect -grid core_grid -layers {M1 M9} -cut_pitch 0.114

# m8 straps only over the partitions, across their m5 supply pins; over a
# channel they would stand in the way of the stacks from m9 to the rails
define_pdn_grid -name partition_grid -macro -cells core_slice -voltage_domains CORE
add_pdn_stripe -grid partition_grid -layer M8 -width 1.0 -spacing 1.0 -pitch 16.2 -offset 4.0
add_pdn_connect -grid partition_grid -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid partition_grid -layers {M8 M9} -cut_pitch 0.114
