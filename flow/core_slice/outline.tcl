set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# measured area, each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    set macro_width [expr {max($macro_width, double([$master getWidth]) / $dbu)}]
    set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
    continue
  }
  if {[regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_.*)$} [$master getName] -> edge size suffix]} {
    set master [$db findMaster SDF${edge}${size}_$suffix]
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

source [file join [file dirname [info script]] grid.tcl]
lassign [placement_grid] site_width row_height macro_step

# one tap each 25 um of row and two end caps beside every macro or edge
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set aspect $::env(SLICE_ASPECT)
set growth $::env(SLICE_GROWTH)
set core_area [expr {($cell_area * (1 + $growth) + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set width [expr {sqrt($core_area / $aspect)}]
  set height [expr {$aspect * $width}]
  set taps [expr {$height * $dbu / $row_height * ($width / 25.0 + 4)}]
  set tap_area [expr {$taps * [master_area $tap_master $dbu]}]
  set core_area [expr {($cell_area * (1 + $growth) + $tap_area + $macro_area) / $utilization}]
}

# whole sites and rows; the north srams lie on the sram step, less than a row
# below the north edge, so no row is left above them
set width [expr {sqrt($core_area / $aspect)}]
set height [expr {$aspect * $width}]
set step [expr {double($macro_step) / $dbu}]
set row [expr {double($row_height) / $dbu}]
set steps [expr {round(($height - $macro_height) / $step)}]
set height [expr {$row * ceil(($steps * $step + $macro_height) / $row - 1e-9)}]
set width [expr {$site_width * round($width * $dbu / $site_width) / double($dbu)}]

# two sites at the east and west edges keep the m4 straps off the boundary,
# where they would become supply pins
set margin [expr {2.0 * $site_width / $dbu}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] $height]
set ::env(CORE_AREA) [format "%.3f 0 %.3f %.3f" $margin [expr {$width + $margin}] $height]

puts [format "outline: cells %.1f um2 (%.1f with growth), taps %.1f, macros %.1f" \
  $cell_area [expr {$cell_area * (1 + $growth)}] $tap_area $macro_area]
puts [format "outline: core %.3f x %.3f um, logic column %.2f um, utilization %.1f%% with growth" \
  $width $height [expr {$width - 2 * $macro_width}] \
  [expr {100 * ($cell_area * (1 + $growth) + $tap_area + $macro_area) / ($width * $height)}]]
