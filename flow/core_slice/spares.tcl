# spare groups of the partition: two at the tag macros' read pins, where the
# filter's compare and hit select sit, and the rest on a grid over the free
# rows, none within reach of another grid group
source $::env(SPARE_CELLS_TCL)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch $::env(SLICE_SPARE_PITCH)
set clock [[$block findBTerm spike_clk] getNet]

# the tag macros, and the channel between their pin edges
set tags {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_ingress_filter/* [$inst getName]]} {
    lappend tags $inst
  }
}
if {[llength $tags] != 2} {
  error "spare cells: expected two tag macros, found [llength $tags]"
}
set boxes [lmap inst $tags {$inst getBBox}]
set west [expr {min([[lindex $boxes 0] xMax], [[lindex $boxes 1] xMax]) / double($units)}]
set east [expr {max([[lindex $boxes 0] xMin], [[lindex $boxes 1] xMin]) / double($units)}]
set bottom [expr {[[lindex $boxes 0] yMin] / double($units)}]

# the read data leave the macros in their lowest 20 um; one group stands at
# each macro's pins, low threshold, since the change they serve lies on the
# read path
set pins_y [expr {$bottom + 10.0}]
set third [expr {($east - $west) / 3.0}]
spare_group tag_west [expr {$west + $third}] $pins_y L $clock
spare_group tag_east [expr {$east - $third}] $pins_y L $clock

# the grid, skipping points over a macro
set count 2
set x_min [expr {[$core xMin] / double($units)}]
set y_min [expr {[$core yMin] / double($units)}]
set columns [expr {int([$core dx] / double($units) / $pitch)}]
set lines [expr {int([$core dy] / double($units) / $pitch)}]
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_min + ($column + 0.5) * [$core dx] / double($units) / $columns}]
    set y [expr {$y_min + ($line + 0.5) * [$core dy] / double($units) / $lines}]
    set covered 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$x * $units > [$box xMin] - 3 * $units && $x * $units < [$box xMax] + 3 * $units
          && $y * $units > [$box yMin] - 3 * $units && $y * $units < [$box yMax] + 3 * $units} {
        set covered 1
      }
    }
    if {$covered} continue
    spare_group grid_${line}_$column $x $y R $clock
    incr count
  }
}
puts "spare cells: $count groups"
