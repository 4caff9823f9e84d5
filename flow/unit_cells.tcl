read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells, registers and area by unit, the first level of the hierarchy
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit "(top)"
  regexp {^([^/]+)/} [$inst getName] -> unit
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0.0}
  }
  lassign [dict get $units $unit] cells registers area
  incr cells
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    incr registers
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  dict set units $unit [list $cells $registers $area]
}

set file [open $::env(REPORT_FILE) w]
puts $file [format "%-20s %8s %10s %10s" unit cells registers "area um2"]
set totals {0 0 0.0}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells registers area
  puts $file [format "%-20s %8d %10d %10.1f" $unit $cells $registers $area]
  lassign $totals all_cells all_registers all_area
  set totals [list [expr {$all_cells + $cells}] [expr {$all_registers + $registers}] [expr {$all_area + $area}]]
}
puts $file [format "%-20s %8d %10d %10.1f" total {*}$totals]
close $file
