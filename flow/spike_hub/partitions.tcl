source [file join [file dirname [info script]] plan.tcl]
set plan [hub_plan]

# slices 0 to 3 west to east in the south row, 4 to 7 in the north row; the
# south row faces its core ports south and the north row, mirrored, north, so
# the tree pins of both rows face the central channel
dict for {name slot} [dict get $plan slots] {
  lassign $slot x y orientation side
  place_macro -macro_name $name -location [list [hub_um $x] [hub_um $y]] -orientation $orientation -exact
  puts [format "partition placement: %s %s row %s at %.3f %.3f" $name $side $orientation [hub_um $x] [hub_um $y]]
}
