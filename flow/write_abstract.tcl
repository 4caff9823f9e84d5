read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# every layer up to the top routing layer is in use over the whole outline,
# so the top sees the partition as blocked there and reaches only its pins
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

# pin order: signal pins by edge, west to east on the north and south edges,
# south to north on the east and west edges
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along $x
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
      } else {
        error "pin order: [$bterm getName] lies off the edges"
      }
      lappend pins [list $edge $along [$bterm getName] $x $y [[$box getTechLayer] getName]]
    }
  }
}

set file [open $::env(PINS_FILE) w]
puts $file [format "%-6s %5s  %-22s %9s %9s  %s" edge order pin x_um y_um layer]
foreach edge {north east south west} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name x y layer
    puts $file [format "%-6s %5d  %-22s %9.3f %9.3f  %s" $edge $order $name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $layer]
    incr order
  }
}
close $file
puts "abstract: [llength $pins] signal pins, die [expr {double([$die dx]) / $dbu}] x [expr {double([$die dy]) / $dbu}] um"
