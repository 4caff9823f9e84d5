set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set failures {}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
puts "timing of $level, mode $mode, $corner corner"
puts "  layout [file normalize $::env(ODB_FILE)]"
puts "  parasitics [file normalize $::env(SPEF_FILE)]"
puts "  constraints [file normalize $::env(SDC_FILE)]"

# parasitics ahead of the constraints, as the sign-off reads them, so that the
# port budgets count from a register chosen on extracted clock wires
if {[catch {with_output_to_variable messages {read_spef $::env(SPEF_FILE)}} error]} {
  lappend failures "parasitics: $error"
} else {
  foreach line [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}] {
    lappend failures "parasitics: $line"
  }
}

set ::clock_tree_built 1
# constants on a partition's pins do not reach into its timing view (STA-3793).
# The views are written without case analysis, so they keep the arcs of both
# settings, which can only be pessimistic: that warning is listed, not failed.
with_output_to_variable messages {read_sdc $::env(SDC_FILE)}
foreach line [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}] {
  if {[string match {*STA-3793*} $line]} {
    puts "note: $line"
  } else {
    lappend failures "constraints: $line"
  }
}
set_propagated_clock [all_clocks]

# every cell and macro with a signal pin must have a timing view at this
# corner; fill, decap and tap cells have supply pins only
set block [ord::get_db_block]
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] ne "NULL"} continue
  foreach iterm [[$block findInst [get_full_name $inst]] getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend failures "no timing view for [get_full_name $inst] ([get_property $inst ref_name])"
      break
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "handoff timing $level $mode $corner: FAIL, [llength $failures] faults in the inputs"
  exit 1
}

# summary
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]

# worst paths, setup then hold
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# clock tree
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

puts "\nunconstrained endpoints and unclocked registers"
with_output_to_variable gaps {check_setup -unconstrained_endpoints -no_clock -verbose}
puts [string trimright $gaps]

# the constraints as read, with the reference pins that the budgets count from
if {[info exists ::env(SDC_OUT)] && $::env(SDC_OUT) ne ""} {
  write_sdc -digits 3 $::env(SDC_OUT)
}

# port budgets: each port's outside delay, as the constraints set it, beside
# the worst slack of the paths through the port
if {[info exists ::env(PORTS_FILE)]} {
  set written [file join [file dirname $::env(PORTS_FILE)] .ports_[pid].sdc]
  write_sdc -digits 3 $written
  set budgets {}
  set stream [open $written]
  foreach line [split [read $stream] \n] {
    if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)? .*\[get_ports \{(.+)\}\]$} \
      $line -> direction delay clock side port]} continue
    dict set budgets $port clock $clock
    foreach side [expr {$side eq "" ? {max min} : [string range $side 2 end]}] {
      dict set budgets $port $side $delay
    }
  }
  close $stream
  file delete $written

  set file [open $::env(PORTS_FILE) w]
  puts $file "port budgets of $level, mode $mode, $corner corner: outside delay against the registers'"
  puts $file "mean clock arrival, and the worst slack through the port (ps)"
  puts $file ""
  puts $file [format "%-26s %-4s %-11s %8s %8s %10s %10s" port dir clock max min setup hold]
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    set direction [string range [get_property $object direction] 0 2]
    if {[dict exists $budgets $port]} {
      set clock [dict get $budgets $port clock]
      set max [expr {[dict exists $budgets $port max] ? [dict get $budgets $port max] : "-"}]
      set min [expr {[dict exists $budgets $port min] ? [dict get $budgets $port min] : "-"}]
    } elseif {[llength [get_clocks -quiet $port]]} {
      lassign {clock - -} clock max min
    } else {
      lassign {none - -} clock max min
    }
    set slacks {- -}
    if {$clock ne "clock"} {
      set slacks [lmap property {slack_max slack_min} {
        set value [get_property $object $property]
        expr {[string is double -strict $value] && abs($value) < 1e9 ? [format %.1f $value] : "-"}
      }]
    }
    puts $file [format "%-26s %-4s %-11s %8s %8s %10s %10s" $port $direction $clock $max $min {*}$slacks]
  }
  close $file
}

puts [format "handoff timing %s %s %s: setup %.1f ps, hold %.1f ps" $level $mode $corner $setup $hold]
