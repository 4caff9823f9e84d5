set_pin_length -hor_length $::env(SLICE_PIN_LENGTH) -ver_length $::env(SLICE_PIN_LENGTH)

# no pin on the north or south edge stands over an m5 supply strap: the
# router reaches such a pin only by a jog on m4, which over the srams at the
# edges lies inside their obstruction
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clearance [expr {round($::env(SLICE_PIN_STRAP_CLEARANCE) * $units)}]
set spans {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box dy] < [$box dx]} continue
      lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
}
if {![llength $spans]} {
  error "pin access: no m5 straps"
}
set excluded {}
foreach span [lsort -unique $spans] {
  lassign $span low high
  foreach edge {top bottom} {
    lappend excluded -exclude [format "%s:%.3f-%.3f" $edge [expr {double($low) / $units}] [expr {double($high) / $units}]]
  }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excluded]
puts "pin access: [expr {[llength $excluded] / 4}] m5 straps kept clear of pins on the north and south edges"
