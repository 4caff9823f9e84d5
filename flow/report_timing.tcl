foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# parasitics
proc read_parasitics {} {
  if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
  } else {
    estimate_parasitics -$::estimate
  }
}
set estimate placement
if {[info exists ::env(ESTIMATE)]} {
  set estimate $::env(ESTIMATE)
}
if {[info exists ::env(SPEF_FILE)]} {
  set parasitics "extracted parasitics"
} else {
  source $::env(RC_FILE)
  set parasitics "[string map {_ " "} $estimate] parasitics"
}
read_parasitics

# behind the tree the port budgets count from the registers' mean clock
# arrival, so the wires are read before the constraints pick the register,
# and again after them because their loads change the port nets
set built [expr {[info exists ::env(SPEF_FILE)] || [info exists ::env(TREE_BUILT)]}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$built} {
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch $words -reference_pin]
    if {$at >= 0} {
      puts [format "port budgets of %s count from %s, at the mean of %.1f ps" [get_name $clock] \
        [get_full_name [lindex $words $at+1]] [mean_clock_arrival [get_name $clock]]]
    }
  }
}
read_parasitics

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
puts "timing of [file tail $::env(ODB_FILE)] under [file tail $::env(SDC_FILE)], $corner corner, $parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -digits 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout

# clock arrival at the srams against the registers' mean
if {$built} {
  report_clock_latency -digits 1
  report_clock_skew -digits 1
  report_clock_skew -hold -digits 1
  set mean [mean_clock_arrival spike_clk]
  foreach inst [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    set pin [get_pins [get_full_name $inst]/clk]
    puts [format "sram clock %s: %.1f ps, %.1f ps before the registers' mean of %.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [expr {$mean - [get_property $pin arrival_max_rise]}] $mean]
  }
}
