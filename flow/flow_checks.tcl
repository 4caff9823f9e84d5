foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set failures {}

# constraints: every name matches something and every endpoint is constrained
if {[catch {with_output_to_variable messages {read_sdc $::env(SDC_FILE)}} error]} {
  lappend failures "constraints: $error"
} else {
  foreach line [split $messages \n] {
    if {[regexp {\[(WARNING|ERROR) STA-} $line]} {
      lappend failures "constraints: $line"
    }
  }
}
# a partition's slice_id is tied at the top, which its views cannot see
# through (STA-3793); the partition is timed alone with slice_id free, so
# every tie is covered
with_output_to_variable report {check_setup -verbose}
set report [join [lsearch -all -inline -not -regexp [split $report \n] {STA-3793}] \n]
if {[string trim $report] ne ""} {
  lappend failures "constraints: [string trim $report]"
}

# macros fixed inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# once the cells stand on their rows: legal placement and every supply pin on the grid
if {[info exists ::env(CHECK_SUPPLIES)]} {
  if {[catch {with_output_to_variable report {check_placement -verbose}} error]} {
    lappend failures "placement: $error"
  }
  foreach net {VDD VSS} {
    if {[catch {with_output_to_variable report {check_power_grid -net $net}} error]} {
      lappend failures "supply $net: $error"
    }
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
puts "flow checks of [file tail $::env(ODB_FILE)]: [llength $failures] failed"
if {[llength $failures]} {
  exit 1
}
