# supply pins: windows on the m5 straps where the top lands its m5 to m8
# stacks. The top's m8 straps alternate ground and power at half the pitch,
# and both window sets are symmetric about the partition's middle, so that
# the same straps serve the mirrored north row. Ground has the outer windows,
# since its rails carry the larger drop inside the partition.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] dy]) / $units}]
set pitch $::env(SLICE_SUPPLY_PITCH)
set window $::env(SLICE_SUPPLY_WINDOW)
set strap $::env(SLICE_SUPPLY_STRAP)

set count [expr {int(($height - $strap) / $pitch)}]
set first [expr {($height - $count * $pitch) / 2}]
set centres(VSS) {}
set centres(VDD) {}
for {set k 0} {$k <= $count} {incr k} {
  lappend centres(VSS) [expr {$first + $k * $pitch}]
  if {$k < $count} {
    lappend centres(VDD) [expr {$first + ($k + 0.5) * $pitch}]
  }
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
  }
  $term setSpecial
  # the grid leaves pins where straps meet the die edge
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  $term setIoType INOUT
  $term setSigType [$net getSigType]

  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box dy] < [$box dx]} continue
      lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  if {![llength $straps]} {
    error "supply pins: no m5 straps on $name"
  }

  set layer [[ord::get_db_tech] findLayer M5]
  set pins 0
  foreach strap_box [lsort -unique $straps] {
    lassign $strap_box x_min x_max y_min y_max
    foreach centre $centres($name) {
      set low [expr {max($y_min, round(($centre - $window / 2) * $units))}]
      set high [expr {min($y_max, round(($centre + $window / 2) * $units))}]
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $layer $x_min $low $x_max $high
      $pin setPlacementStatus FIRM
      incr pins
    }
  }
  puts "supply pins: $name has $pins windows on [llength [lsort -unique $straps]] straps, centres [format %.3f [lindex $centres($name) 0]] to [format %.3f [lindex $centres($name) end]] um"
}
